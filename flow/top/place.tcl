# =============================================================================
# place.tcl   Repair and detailed placement of fme_top
# =============================================================================

read_db $::env(LEVEL_DIR)/4_gpl.odb
source [file dirname [info script]]/setup.tcl
read_constraints constraints/fme_top.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M2-M7

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

# Every switching port meets a buffer of its own. Ports under case analysis
# are skipped by buffer_ports, and scan_en gets its tree after the clock tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Placement parasitics read a 150 um net at 315 ps of slew that extraction
# puts at 535 ps, so long nets are split by length and slew keeps a margin.
estimate_parasitics -placement
repair_design -max_wire_length 80 -slew_margin 30
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

detailed_placement

# optimize_mirroring runs in a session of its own (place_mirror.tcl), which
# reads this database and mirrors before it allocates anything else.
write_db $top_dir/5_place_legal.odb
