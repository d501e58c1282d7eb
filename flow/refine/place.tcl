# =============================================================================
# place.tcl   Repair and detailed placement of fme_refine
# =============================================================================

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

read_db $level_dir/4_gpl.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
read_constraints constraints/fme_refine.func.sdc

set routing_layers {M2 M5}
set_routing_layers -signal M2-M5 -clock M4-M5

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement

# optimize_mirroring runs in a session of its own (place_mirror.tcl).
write_db $level_dir/5_place_legal.odb
