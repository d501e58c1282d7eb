# =============================================================================
# cts_repair.tcl   Repair after the tree of fme_top
# =============================================================================

read_db $::env(LEVEL_DIR)/6_cts_balanced.odb
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layers {M4 M5 M6 M7}

# -----------------------------------------------------------------------------
# Post-tree repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the SDC is read again before any repair. This session
# holds SS alone and repairs setup; repair.tcl then takes hold at FF.
set ::clock_tree_built 1
read_constraints constraints/fme_top.func.sdc

estimate_parasitics -placement
repair_clock_nets

# Both modes hold scan_en by case analysis, and repair_design leaves a constant
# net alone, so its 10,000 loads would stay on one unbuffered wire. It is freed
# while the design is repaired and held again before timing repair.
unset_case_analysis [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
repair_design -max_wire_length 80 -slew_margin 30
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 30 -repair_tns 100

detailed_placement

# optimize_mirroring runs in a session of its own (cts_mirror.tcl), as in the
# place stage.
write_db $top_dir/6_cts_legal.odb
