# =============================================================================
# place_mirror.tcl   Mirroring, checks and reports of fme_refine's placement
# =============================================================================

# optimize_mirroring visits nets of equal bounding box in the order of their
# memory addresses. Run first after read_db, in a session of its own, it
# gives the same orientations whatever the repair before it allocated.
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

read_db $level_dir/5_place_legal.odb
optimize_mirroring

source flow/common/setup.tcl
source flow/common/checks.tcl
read_constraints constraints/fme_refine.func.sdc

set routing_layers {M2 M5}
set_routing_layers -signal M2-M5 -clock M4-M5

check_placement -verbose
check_macros

global_connect
check_supplies
check_constraints

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

tee -quiet -file $reports/5_place_area.txt { report_design_area }
tee -quiet -append -file $reports/5_place_area.txt { report_cell_usage -verbose }

set timing $reports/5_place_timing.txt
report_tns -digits 1 > $timing
report_wns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -corner SS -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $timing

set hold $reports/5_place_hold.txt
report_worst_slack -min -digits 1 > $hold
report_tns -min -digits 1 >> $hold
report_checks -path_delay min -group_path_count 10 -corner FF -digits 1 >> $hold
report_checks -path_delay min -corner SS -digits 1 >> $hold

source flow/common/floorplan_json.tcl

write_def $level_dir/5_place.def
write_db $level_dir/5_place.odb
