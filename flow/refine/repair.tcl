# =============================================================================
# repair.tcl   Single-corner timing repair of fme_refine
# =============================================================================

# The port budgets count from a reference pin, whose latency OpenSTA mixes
# across corners when several are loaded. Hold is therefore repaired in a
# session with FF alone and setup in one with SS alone, as sign-off times
# one corner at a time. Make names the session's corner.
set level_dir  $::env(LEVEL_DIR)
set stage      $::env(REPAIR_STAGE)
set mode       $::env(REPAIR_MODE)
set parasitics $::env(REPAIR_PARASITICS)

read_db $level_dir/$::env(REPAIR_IN)
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/refine/report.tcl
set ::clock_tree_built 1
read_constraints constraints/fme_refine.func.sdc

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Hold repair on global-route parasitics reroutes the nets of every buffer on
# its own, and 221 endpoints had not been mended after 15 minutes. After
# global route, repair runs on placement parasitics and the design is routed
# again whole (placement_reroute), which takes under a minute.
switch $parasitics {
  placement         { estimate_parasitics -placement }
  placement_reroute { estimate_parasitics -placement }
  global_routing    { estimate_parasitics -global_routing }
  extracted         { read_spef $level_dir/9_final.spef }
}

# The budgets' reference register is picked when the SDC is read, by the
# timing of that moment. Read before any wire load, it was another register
# than sign-off's, whose late arrival put the input paths 13.6 ps apart, so
# the SDC is read again on the session's parasitics.
read_constraints constraints/fme_refine.func.sdc

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

switch $mode {
  hold {
    # The kit's hold buffers stay barred. The first pass freed them, and the
    # resizer took HB4 (RVT), whose delay at SS is 3.2 times its delay at FF,
    # so three in series missed setup on the write data. The BUFx2 (RVT) that
    # it takes instead costs 2.5 times.
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent 60
  }
  setup {
    # Removing buffers would take the hold buffers of the last session out.
    # Sign-off judges hold at SS too, where the resizer can see what a hold
    # buffer costs.
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin 0 -max_buffer_percent 60
  }
}

if {$mode ne "report"} {
  detailed_placement
  check_placement -verbose
  global_connect
  check_supplies
  check_constraints
  if {$parasitics eq "placement_reroute"} {
    if {[catch {
      global_route -congestion_iterations 50 \
        -congestion_report_file $level_dir/reports/${stage}_${mode}_congestion.rpt
    } message]} {
      write_db $level_dir/7_grt_failed.odb
      error $message
    }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set described [dict get {
  placement         "placement parasitics"
  placement_reroute "global-route parasitics, routed again after repair"
  global_routing    "global-route parasitics"
  extracted         "extracted parasitics"
} $parasitics]
write_timing_summary ${stage}_$mode $described

if {$mode ne "report"} {
  write_db $level_dir/$::env(REPAIR_OUT)
}
