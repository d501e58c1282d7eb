# =============================================================================
# eco_reroute.tcl   Second route of the partition ECO's violations
# =============================================================================

# After a DRT-1231 stop the ECO's route can settle on violations that its own
# iterations no longer remove. Read in a new process, the nets that the
# violation report names lose their wires and are routed again, as at the top.
set level_dir $::env(LEVEL_DIR)
set reports   $level_dir/reports

read_db $level_dir/8_eco_reroute.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

proc report_nets {report} {
  if {![file exists $report]} {
    error "eco_reroute: no violation report $report"
  }
  set handle [open $report]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach word [lrange [string trim $line] 1 end] {
      if {[string match net:* $word]} { dict set names [string range $word 4 end] 1 }
    }
  }
  close $handle
  return $names
}

set markers -1
for {set round 1} {$round <= 3} {incr round} {
  set cleared 0
  foreach name [dict keys [report_nets $reports/8_eco_drc.rpt]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  if {!$cleared} {
    error "eco_reroute: round $round found no signal net with wires in $reports/8_eco_drc.rpt"
  }
  puts "eco_reroute: round $round, $cleared nets of the violation report routed again"
  detailed_route \
    -output_drc $reports/8_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  set markers [detailed_route_num_drvs]
  puts "eco_reroute: $markers violations after round $round"
  if {!$markers} break
}

global_connect
check_supplies

if {$markers} {
  write_db $level_dir/8_eco_failed.odb
  error "eco_reroute: detailed route left $markers violations after [expr {$round - 1}] rounds"
}
write_db $level_dir/8_eco.odb
