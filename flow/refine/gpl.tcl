# =============================================================================
# gpl.tcl   Global placement and scan stitching of fme_refine
# =============================================================================

set level_dir $::env(LEVEL_DIR)

read_db $level_dir/3_pdn.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
read_constraints constraints/fme_refine.func.sdc

set routing_layers {M2 M5}
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Scan flops are wider than the flops they replace, so a site of padding on
# each side keeps room for them and for later repair buffers.
global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.60 \
  -pad_left 1 \
  -pad_right 1

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chain_count 4
set scan_first_port 0
source flow/common/scan.tcl

global_connect

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

check_constraints
check_macros
check_supplies 0

estimate_parasitics -placement
tee -quiet -file $level_dir/reports/4_gpl_area.txt { report_design_area }
report_tns > $level_dir/reports/4_gpl_timing.txt
report_wns >> $level_dir/reports/4_gpl_timing.txt

source flow/common/floorplan_json.tcl

write_db $level_dir/4_gpl.odb
