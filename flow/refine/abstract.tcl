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
check_macros

# The placed database has no clock tree yet, and each clock gate drives up to
# 2,500 flops unbuffered. Its delay would enter the view as an insertion delay
# of 7.4 ns, which the top's ideal clock takes off every output arc, so the
# clock network is made ideal: no wire RC, and no delay or slew at the gates.
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement

set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
foreach gate $clock_gates {
  set_assigned_delay -cell 0 \
    -from [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
    -to   [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
}
set_assigned_transition 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == GCLK"]

set suffix [string tolower $corner]
write_timing_model -library_name fme_refine_$suffix $views/fme_refine_$suffix.lib

# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "SS"} {
  check_supplies
  write_abstract_lef -bloat_occupied_layers $views/fme_refine.lef
}
