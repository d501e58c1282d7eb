# =============================================================================
# grt.tcl   Global route and repair of fme_top
# =============================================================================

read_db $::env(LEVEL_DIR)/6_cts.odb
source [file dirname [info script]]/setup.tcl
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

# The tree's stage set each partition's clock-pin delay on placement
# parasitics, and the extracted clock routes to the pins came out 13 to 33 ps
# later. On global-route parasitics each partition's port registers are put
# back onto its stations, one BUFx12 (24 ps at SS) at a time.
set port_insertion [view_port_insertion SS]
set buffer_step 24.0
sta::worst_slack -max
set balance [open $top_dir/reports/7_grt_partition_balance.txt w]
puts $balance [format "%-12s %10s %10s %10s %8s" partition "ports ps" "stations" "- target" change]
foreach leg {0 1 2 3} {
  set part u_refine_$leg
  set ports [expr {[partition_arrival $part] + $port_insertion}]
  set target [station_mean $leg]
  set change [expr {-int(round(($ports - $target) / $buffer_step))}]
  if {$change > 0} {
    delay_partition $part $change partdelay_grt
  }
  set removed 0
  while {$removed < -$change && [undelay_partition $part]} {
    incr removed
  }
  if {$change < 0} {
    set change -$removed
  }
  puts $balance [format "%-12s %10.1f %10.1f %10.1f %8d" $part $ports $target [expr {$ports - $target}] $change]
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
foreach leg {0 1 2 3} {
  set part u_refine_$leg
  set ports [expr {[partition_arrival $part] + $port_insertion}]
  set target [station_mean $leg]
  puts $balance [format "%-12s %10.1f %10.1f %10.1f" $part $ports $target [expr {$ports - $target}]]
}
close $balance
write_db $top_dir/7_grt_setup.odb
