# =============================================================================
# cts_partitions.tcl   Partition clock balance and post-tree repair of fme_top
# =============================================================================

# This session holds SS and FF together, so that each partition's port
# registers are put onto its stations at both corners. It repairs nothing:
# with several corners loaded OpenSTA mixes them in clk_axi's latency (see
# repair.tcl), so the repair after the tree runs in cts_repair.tcl with SS
# alone.
read_db $::env(LEVEL_DIR)/6_cts_built.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_balance.tcl
set ::clock_tree_built 1
read_constraints constraints/fme_top.func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layers {M4 M5 M6 M7}

# -----------------------------------------------------------------------------
# Partitions onto their stations
# -----------------------------------------------------------------------------

# A partition's port registers stand the view's insertion behind its clock
# pin. Delay buffers in front of the pin bring them onto the mean arrival of
# the far and return stations that talk to them, so that both ends of every
# bus segment meet the skew bar between the levels. Two rounds, since a
# buffer's delay at the pin differs a little from the step that the first
# round counts with.
set report [open $top_dir/reports/6_cts_partition_balance.txt w]
puts $report "ps late against the stations at each corner, delay buffers added (-: taken out), placement parasitics"
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  puts $report "round $round:"
  balance_partitions $report partdelay
}
estimate_parasitics -placement
sta::worst_slack -max
puts $report "after balance:"
report_partition_errors $report
close $report

# The SS figures after balance, from which the global-route stage corrects
# only the drift that routing brings
set handle [open $top_dir/reports/6_cts_partition_errors_SS.txt w]
foreach leg {0 1 2 3} {
  puts $handle [format "u_refine_%d %.2f" $leg [partition_error $leg SS]]
}
close $handle

write_db $top_dir/6_cts_balanced.odb

