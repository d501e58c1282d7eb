# =============================================================================
# cts_mirror.tcl   Mirroring, checks and reports of fme_top after the tree
# =============================================================================

# optimize_mirroring goes first in a session of its own, for the reason that
# place_mirror.tcl gives.
read_db $::env(LEVEL_DIR)/6_cts_legal.odb
optimize_mirroring

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/fme_top.func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layers {M4 M5 M6 M7}

check_placement -verbose
check_macros
check_notch
global_connect
check_supplies
check_constraints

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_summary 6_cts_tree
write_clock_summary 6_cts_tree

write_db $top_dir/6_cts_tree.odb
