# =============================================================================
# eco_reroute.tcl   Route again, in a process of its own, the nets that the
#                   ECO's detailed route left with violations, then fill
# =============================================================================
#
# eco.tcl writes 8_eco_reroute.odb when its detailed route, after a DRT-1231
# retry, settles on violations. In that session the iterations no longer
# remove them; read into a new process, the wires of every signal net that
# the violation report names are destroyed and those nets routed again from
# their guides. The failed database of release 1.2 went this way from 6,775
# violations at the first iteration to none, where the stopped session had
# kept 1,136. Up to three rounds run; any violation left fails the stage.

set level_dir $::env(LEVEL_DIR)
set reports   $level_dir/reports

read_db $level_dir/8_eco_reroute.odb
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Signal nets named by the violation report, as a dict of name to 1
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
  set names [report_nets $reports/8_eco_drc.rpt]
  set cleared 0
  foreach name [dict keys $names] {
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

if {$markers} {
  write_db $level_dir/8_eco_failed.odb
  error "eco_reroute: detailed route left $markers violations after [expr {$round - 1}] rounds"
}

source [file dirname [info script]]/eco_fill.tcl
