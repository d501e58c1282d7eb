# =============================================================================
# final.tcl   Fill, extraction and final reports of fme_refine
# =============================================================================

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

read_db $level_dir/8_eco.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
read_constraints constraints/fme_refine.func.sdc

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# The M5 and V4 keep-outs over the register files serve the routers alone.
# The supply straps and their vias cross them, so they leave the database
# before it is handed on.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] ni {M5 V4}} continue
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "final: $removed keep-outs removed"

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fillers only. The decap cells carry M1 shapes that can break spacing
# to wires routed before them.
# Each threshold flavour needs its own fillers (DPL-0050 with RVT alone).
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $level_dir/9_final.odb
write_def $level_dir/9_final.def

write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] \
  $level_dir/9_final.v

source flow/refine/extract.tcl
extract_routed $level_dir/9_final.spef
read_constraints constraints/fme_refine.func.sdc

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

tee -quiet -file $reports/9_final_area.txt { report_design_area }
tee -quiet -append -file $reports/9_final_area.txt { report_cell_usage -verbose }

set clock $reports/9_final_clock.txt
report_clock_skew -digits 1 > $clock
report_clock_latency -digits 1 >> $clock

# This session holds SS alone, repair.tcl reports FF.
source flow/refine/report.tcl
write_timing_summary 9_final "extracted parasitics"
