# =============================================================================
# repair.tcl   Single-corner timing repair and reports of fme_top
# =============================================================================

# OpenSTA mixes the corners in a generated clock's latency when several are
# loaded, which made clk_axi paths fail by up to 280 ps that do not exist at
# any one corner. Setup is therefore repaired in a session with SS alone and
# hold in one with FF alone. The stage scripts call this one between them.
set stage      $::env(REPAIR_STAGE)
set mode       $::env(REPAIR_MODE)
set parasitics $::env(REPAIR_PARASITICS)

read_db $::env(LEVEL_DIR)/$::env(REPAIR_IN)
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1

read_constraints constraints/fme_top.func.sdc

# In shift the AXI inputs count from clk's mean and land on clk_axi registers,
# which the tree clocks about 80 ps later, and sign-off reads hold -18.6 ps
# there at SS. The shift SDC itself leaves every register behind a clock gate
# untimed in OpenSTA (the gates' test enable is held at 1), so this session
# adds the shift reference to the func SDC for those inputs instead.
if {$mode eq "shift"} {
  set stage ${stage}_shift
  set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [get_ports -filter "direction == input" s_axi_*]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -clock -layers {M4 M5 M6 M7}

# placement_reroute repairs a globally routed database on placement parasitics
# and routes it again whole, because hold repair on global-route parasitics
# reroutes the nets of every buffer on its own (2,953 endpoints had not moved
# after five minutes).
switch $parasitics {
  placement         { estimate_parasitics -placement }
  placement_reroute { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted      { read_spef $top_dir/9_final.spef }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set routed [expr {$parasitics eq "global_routing"}]
if {$routed && $mode ne "report"} {
  global_route -start_incremental
}

switch $mode {
  setup {
    repair_timing -setup -setup_margin 30 -repair_tns 100
    repair_timing -hold -hold_margin 0 -max_buffer_percent 60
  }
  shift {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  }
  hold {
    # Every scan hop needs a hold buffer at this margin, more than the
    # resizer's default share of the instance count.
    repair_timing -hold -hold_margin 15 -max_buffer_percent 60
  }
}

if {$mode ne "report"} {
  detailed_placement
  check_placement -verbose
  global_connect
  if {$routed} {
    global_route -end_incremental -congestion_report_file $top_dir/reports/${stage}_${mode}_congestion.rpt
    estimate_parasitics -global_routing
  } elseif {$parasitics eq "placement_reroute"} {
    global_route -congestion_iterations 100 -critical_nets_percentage 0 \
      -congestion_report_file $top_dir/reports/${stage}_${mode}_congestion.rpt
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

write_timing_summary $stage "$parasitics parasitics"
write_clock_summary $stage

if {$mode ne "report"} {
  write_db $::env(LEVEL_DIR)/$::env(REPAIR_OUT)
}
