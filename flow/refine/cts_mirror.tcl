# =============================================================================
# cts_mirror.tcl   Mirroring, checks and reports of fme_refine's tree
# =============================================================================

# optimize_mirroring goes first in a session of its own, for the reason that
# place_mirror.tcl gives.
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

read_db $level_dir/6_cts_legal.odb
optimize_mirroring

source flow/common/setup.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
read_constraints constraints/fme_refine.func.sdc
set_routing_layers -signal M2-M5 -clock M4-M5

check_placement -verbose
global_connect
check_supplies
check_constraints

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

tee -quiet -file $reports/6_cts_area.txt { report_design_area }
tee -quiet -append -file $reports/6_cts_area.txt { report_cell_usage -verbose }

set clock $reports/6_cts_clock.txt
report_clock_skew -digits 1 > $clock
report_clock_latency -digits 1 >> $clock
report_clock_min_period >> $clock

source flow/refine/report.tcl
write_timing_summary 6_cts_tree "placement parasitics"

write_db $level_dir/6_cts_tree.odb
