# =============================================================================
# abstract.tcl   LEF abstract and timing view of fme_refine
# =============================================================================

# One corner a session, named by CORNERS (SS, TT or FF)
set level_dir $::env(LEVEL_DIR)
set views $level_dir/views
set corner $::env(CORNERS)

read_db $level_dir/5_place.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
read_constraints $views/fme_refine.views.sdc

estimate_parasitics -placement

set suffix [string tolower $corner]
write_timing_model -library_name fme_refine_$suffix $views/fme_refine_$suffix.lib

# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/fme_refine.lef
}
