# =============================================================================
# grt.tcl   Global route and repair of fme_top
# =============================================================================

read_db $::env(LEVEL_DIR)/6_cts.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_balance.tcl
set ::clock_tree_built 1
read_constraints constraints/fme_top.func.sdc

# M8 and M9 carry only supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layers {M4 M5 M6 M7}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The kit's own adjustment of a quarter of every layer's capacity
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 100 -critical_nets_percentage 0 -verbose \
  -congestion_report_file $top_dir/reports/7_grt_congestion.rpt

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

# This session holds SS alone and repairs setup, repair.tcl then takes hold
# at FF.
estimate_parasitics -global_routing
write_timing_summary 7_grt_before "global-route parasitics, before repair"

# -----------------------------------------------------------------------------
# Partition clock pins
# -----------------------------------------------------------------------------

# The tree's stage balanced each partition's port registers against its
# stations at SS and FF together on placement parasitics. This session holds
# SS alone, so it corrects only the drift that global routing brings at SS,
# one BUFx12 (about 24 ps at SS) for each whole step of drift.
set reference {}
set handle [open $top_dir/reports/6_cts_partition_errors_SS.txt]
foreach {part value} [read $handle] {
  dict set reference $part $value
}
close $handle
sta::worst_slack -max
set balance [open $top_dir/reports/7_grt_partition_balance.txt w]
puts $balance "ps late against the stations at SS, global-route parasitics"
puts $balance [format "%-12s %10s %10s %10s %8s" partition "tree" "now" drift change]
foreach leg {0 1 2 3} {
  set part u_refine_$leg
  set now [partition_error $leg SS]
  set drift [expr {$now - [dict get $reference $part]}]
  set change [expr {-int(round($drift / [dict get $partition_step SS]))}]
  set change [expr {max($change, -[partition_delays $part])}]
  if {$change > 0} {
    delay_partition $part $change partdelay_grt
  }
  for {set index 0} {$index < -$change} {incr index} {
    undelay_partition $part
  }
  puts $balance [format "%-12s %10.1f %10.1f %10.1f %8d" $part [dict get $reference $part] $now $drift $change]
}
close $balance

# The incremental route stopped inside setup repair (GRT-0228, an edge usage of
# 65535), so repair runs on placement parasitics and the route is done again.
estimate_parasitics -placement
repair_design -max_wire_length 80 -slew_margin 30
repair_timing -setup -setup_margin 30 -repair_tns 100
detailed_placement
global_route -congestion_iterations 100 -critical_nets_percentage 0 \
  -congestion_report_file $top_dir/reports/7_grt_congestion_repair.rpt

check_placement -verbose
check_notch
global_connect
check_supplies
check_constraints

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
write_timing_summary 7_grt_setup "global-route parasitics"

set balance [open $top_dir/reports/7_grt_partition_balance.txt a]
puts $balance "after the second route:"
report_partition_errors $balance
close $balance
write_db $top_dir/7_grt_setup.odb
