# =============================================================================
# bus_routes.tcl   Station places and instance bus routes of fme_top
# =============================================================================

if {![file readable $::env(BUS_DB)]} {
  puts stderr "bus_routes: missing database $::env(BUS_DB)"
  exit 1
}
read_db $::env(BUS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centre {points} {
  set count [llength $points]
  if {!$count} { return {0 0} }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# -----------------------------------------------------------------------------
# Stations
# -----------------------------------------------------------------------------

# Synthesis keeps the station modules, so their flops carry the module path.
# Tie cells of constant bits carry it too and are left out.
set stations {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *DF* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_pixel_hub\.g_leg\\?\[(\d)\\?\]\.(u_station_1|u_station_2|u_return)\.} $name -> leg station]} {
    dict lappend stations "$leg $station" $inst
  }
}

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fme_refine"} {
    regexp {(\d)$} [$inst getName] -> leg
    dict set parts $leg $inst
  }
}
if {[dict size $parts] != 4} {
  error "expected four fme_refine instances, found [dict size $parts]"
}
set part_boxes [lmap leg {0 1 2 3} {[dict get $parts $leg] getBBox}]
foreach leg {0 1 2 3} {
  foreach station {u_station_1 u_station_2 u_return} {
    if {![dict exists $stations "$leg $station"]} {
      error "no flops of u_pixel_hub.g_leg\[$leg\].$station in $::env(BUS_DB)"
    }
  }
}

# -----------------------------------------------------------------------------
# Wire of a net
# -----------------------------------------------------------------------------

# Length of one straight piece of wire that lies over each partition
proc over_partitions {from to} {
  global part_boxes
  lassign $from x0 y0
  lassign $to x1 y1
  set lengths {}
  foreach leg {0 1 2 3} box $part_boxes {
    if {$y0 == $y1} {
      if {$y0 <= [$box yMin] || $y0 >= [$box yMax]} continue
      set low  [expr {max(min($x0, $x1), [$box xMin])}]
      set high [expr {min(max($x0, $x1), [$box xMax])}]
    } else {
      if {$x0 <= [$box xMin] || $x0 >= [$box xMax]} continue
      set low  [expr {max(min($y0, $y1), [$box yMin])}]
      set high [expr {min(max($y0, $y1), [$box yMax])}]
    }
    if {$high > $low} {
      dict incr lengths $leg [expr {$high - $low}]
    }
  }
  return $lengths
}

# Routed length by layer from the net's wire, or its half perimeter when the
# database is not routed yet. A branch starts at a junction, a point of the
# wire decoded earlier, which is looked up by its id.
proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set previous {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_VWIRE} {
        set previous {}
      } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT} {
        set junction [$decoder getJunctionValue]
        set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
      } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous]} {
          set layer [[$decoder getLayer] getName]
          set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          dict incr lengths $layer $length
          dict for {leg over} [over_partitions $previous $point] {
            dict incr lengths over_${leg}_$layer $over
          }
        }
        set previous $point
        dict set points [$decoder getJunctionId] $point
      } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
        dict set points [$decoder getJunctionId] $previous
      }
    }
    return $lengths
  }

  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] > 1} {
    dict set lengths unrouted [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $lengths
}

# -----------------------------------------------------------------------------
# Segments
# -----------------------------------------------------------------------------

# A segment is the set of nets from one stage's outputs to the next stage's
# inputs, through whatever repeaters repair added. A station's outputs also
# carry the scan chain, so a repeater with only scan inputs behind it (a hold
# buffer on a scan hop) is not part of the bus.
proc follow {net} {
  global followed
  if {[dict exists $followed [$net getName]]} {
    return {{} {} {}}
  }
  dict set followed [$net getName] 1
  set nets [list $net]
  set repeaters {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set below {{} {} {}}
      foreach output [output_nets $inst] {
        lassign [follow $output] more_nets more_repeaters more_sinks
        lset below 0 [concat [lindex $below 0] $more_nets]
        lset below 1 [concat [lindex $below 1] $more_repeaters]
        lset below 2 [concat [lindex $below 2] $more_sinks]
      }
      if {[llength [lindex $below 2]]} {
        lappend nets {*}[lindex $below 0]
        lappend repeaters $inst {*}[lindex $below 1]
        lappend sinks {*}[lindex $below 2]
      }
    } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
      lappend sinks $iterm
    }
  }
  return [list $nets $repeaters $sinks]
}

proc forward {start_nets} {
  global followed
  set followed {}
  set nets {}
  set repeaters {}
  set sinks {}
  foreach net $start_nets {
    lassign [follow $net] more_nets more_repeaters more_sinks
    lappend nets {*}$more_nets
    lappend repeaters {*}$more_repeaters
    lappend sinks {*}$more_sinks
  }
  return [list $nets [lsort -unique $repeaters] $sinks]
}

# Backward from a stage's data inputs to the registers that drive them
proc backward {end_iterms} {
  set nets {}
  set repeaters {}
  set sources {}
  foreach iterm $end_iterms {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      dict set nets [$net getName] $net
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![is_repeater $inst]} {
        lappend sources $driver
        break
      }
      lappend repeaters $inst
      set net [input_net $inst]
    }
  }
  return [list [dict values $nets] [lsort -unique $repeaters] $sources]
}

proc data_inputs {insts} {
  set found {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc station_outputs {insts} {
  set nets {}
  foreach inst $insts {
    lappend nets {*}[output_nets $inst]
  }
  return $nets
}

# Bus pins of a partition, scan and clock left out
proc partition_iterms {part direction} {
  set found {}
  foreach iterm [$part getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match scan_* $pin] || $pin eq "clk" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc points {insts} {
  return [lmap inst $insts {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
}

proc iterm_points {iterms} {
  return [lmap iterm $iterms {location $iterm}]
}

set segments {}
proc add_segment {leg name bits trace starts ends} {
  global segments
  lassign $trace nets repeaters
  dict set segments "$leg $name" [list $bits $nets $repeaters $starts $ends]
}

foreach leg {0 1 2 3} {
  set near   [dict get $stations "$leg u_station_1"]
  set far    [dict get $stations "$leg u_station_2"]
  set return [dict get $stations "$leg u_return"]
  set part   [dict get $parts $leg]

  set trace [backward [data_inputs $near]]
  add_segment $leg hub_to_near [llength [data_inputs $near]] $trace [iterm_points [lindex $trace 2]] [points $near]

  set trace [forward [station_outputs $near]]
  add_segment $leg near_to_far [llength [station_outputs $near]] $trace [points $near] [points $far]

  set trace [forward [station_outputs $far]]
  add_segment $leg far_to_partition [llength [station_outputs $far]] $trace [points $far] \
    [iterm_points [partition_iterms $part INPUT]]

  set outputs [partition_iterms $part OUTPUT]
  set trace [forward [lmap iterm $outputs {$iterm getNet}]]
  add_segment $leg partition_to_return [llength $outputs] $trace [iterm_points $outputs] [points $return]

  set trace [forward [station_outputs $return]]
  add_segment $leg return_to_decision [llength [station_outputs $return]] $trace [points $return] \
    [iterm_points [lindex $trace 2]]
}

# -----------------------------------------------------------------------------
# Register stages
# -----------------------------------------------------------------------------

proc is_flop {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}

# Flops reached from a set of nets, each with the number of flops passed on
# the way, itself included. Memories, partitions and clock gates end a path,
# and only D inputs are followed, so scan hops are not.
proc stages {start_nets limit} {
  set reached {}
  set seen {}
  set level 0
  set current $start_nets
  while {[llength $current] && $level < $limit} {
    set next {}
    set queue $current
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[is_flop $inst]} {
          if {[[$iterm getMTerm] getName] ne "D" || [dict exists $reached [$inst getName]]} continue
          dict set reached [$inst getName] [expr {$level + 1}]
          lappend next {*}[output_nets $inst]
        } else {
          lappend queue {*}[output_nets $inst]
        }
      }
    }
    set current $next
    incr level
  }
  return $reached
}

proc port_nets {pattern} {
  global block
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

proc part_nets {part pattern} {
  set nets {}
  foreach iterm [$part getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# A window beat is in the input register after the edge that accepts it
# (edge 0), so a forward flop n stages from pix_ holds it after edge n - 1. A
# result is in the partition's output register after edge 0, so a return
# flop n stages from the partition holds it after edge n.
set forward_data    [stages [port_nets pix_data*] 4]
set forward_control [stages [port_nets pix_valid] 4]
set station_edges {}
foreach leg {0 1 2 3} {
  set part [dict get $parts $leg]
  set return_data    [stages [part_nets $part out_data*] 1]
  set return_control [stages [part_nets $part out_valid] 1]
  foreach station {u_station_1 u_station_2 u_return} {
    foreach half {control data} {
      if {$station eq "u_return"} {
        set reached [expr {$half eq "data" ? $return_data : $return_control}]
        set offset 0
      } else {
        set reached [expr {$half eq "data" ? $forward_data : $forward_control}]
        set offset -1
      }
      set edge -
      foreach inst [dict get $stations "$leg $station"] {
        set name [$inst getName]
        if {![string match "*.${half}_out*" $name] || ![dict exists $reached $name]} continue
        set value [expr {[dict get $reached $name] + $offset}]
        if {$edge eq "-" || $value < $edge} { set edge $value }
      }
      dict set station_edges "$leg $station $half" $edge
    }
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set layer_names {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set table_root [file rootname $::env(BUS_REPORT)]

# Synthesized cells carry a bare number, repair's cells the name of the step
proc origin_counts {insts} {
  set counts {}
  foreach inst $insts {
    set name [$inst getName]
    set origin synthesis
    if {![string match _* $name]} {
      regexp {^([A-Za-z_]*[A-Za-z])} $name -> origin
    }
    dict incr counts $origin
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

# Pins of partitions other than the bus's own on the segment's nets
proc foreign_pins {nets leg} {
  global parts
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "fme_refine" && $inst ne [dict get $parts $leg]} {
        incr count
      }
    }
  }
  return $count
}

proc master_counts {insts} {
  set counts {}
  foreach inst $insts {
    set master [regsub {_ASAP7_75t} [[$inst getMaster] getName] {}]
    dict incr counts $master
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

set report [open $::env(BUS_REPORT) w]
puts $report "database  $::env(BUS_DB)"
puts $report "wires     [expr {$routed ? "routed, length by layer" : "not routed, half perimeter of each net (estimate)"}]"
puts $report ""

# The valid bits of a station can stand apart from its data flops, so the two
# halves are listed apart.
set table [open ${table_root}_stations.tsv w]
puts $table [join {leg station half flops edge x_um y_um width_um height_um} \t]
puts $report [format "%-4s %-12s %-8s %6s %4s %9s %9s %9s %9s" leg station half flops edge x_um y_um width_um height_um]
foreach leg {0 1 2 3} {
  foreach station {u_station_1 u_station_2 u_return} {
    foreach half {control data} {
      set insts [lmap inst [dict get $stations "$leg $station"] {
        expr {[string match "*.${half}_out*" [$inst getName]] ? $inst : [continue]}
      }]
      if {![llength $insts]} continue
      set points [points $insts]
      lassign [centre $points] x y
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set values [list [llength $insts] [dict get $station_edges "$leg $station $half"] \
        [format %.1f [um $x]] [format %.1f [um $y]] \
        [format %.1f [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]] \
        [format %.1f [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]]
      puts $table [join [concat $leg $station $half $values] \t]
      puts $report [format "%-4s %-12s %-8s %6d %4s %9s %9s %9s %9s" $leg $station $half {*}$values]
    }
  }
}
close $table
puts $report ""

set table [open ${table_root}_segments.tsv w]
puts $table [join [concat {leg segment bits span_um wire_um} [lmap layer $layer_names {string cat ${layer}_um}] \
  over_own_um over_other_um over_layers other_partition_pins repeaters repeater_cells repeater_origins] \t]
puts $report [format "%-4s %-20s %5s %9s %9s %9s %9s %9s %9s %9s %5s  %s" leg segment bits from_x from_y to_x to_y \
  span_um wire_um per_bit rep layers]
dict for {key segment} $segments {
  lassign $key leg name
  lassign $segment bits nets repeaters starts ends
  lassign [centre $starts] x0 y0
  lassign [centre $ends] x1 y1
  set layers {}
  set over {}
  set over_layers {}
  foreach net $nets {
    dict for {layer length} [wire_by_layer $net] {
      if {[regexp {^over_(\d)_(.*)$} $layer -> part layer]} {
        dict incr over [expr {$part == $leg ? "own" : "other"}] $length
        dict incr over_layers "u_refine_$part $layer" $length
      } else {
        dict incr layers $layer $length
      }
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $layers]]
  set split {}
  foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $layers] {
    if {$total > 0 && $length * 100.0 / $total >= 1.0} {
      lappend split [format "%s %.0f%%" $layer [expr {$length * 100.0 / $total}]]
    }
  }
  set span [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  puts $report [format "%-4s %-20s %5d %9.1f %9.1f %9.1f %9.1f %9.1f %9.0f %9.1f %5d  %s" $leg $name $bits \
    [um $x0] [um $y0] [um $x1] [um $y1] $span [um $total] \
    [um [expr {$bits ? $total / double($bits) : 0}]] [llength $repeaters] [join $split {, }]]

  set by_layer [lmap layer $layer_names {
    format %.1f [um [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : 0}]]
  }]
  set over_own   [expr {[dict exists $over own] ? [dict get $over own] : 0}]
  set over_other [expr {[dict exists $over other] ? [dict get $over other] : 0}]
  set over_text [join [lmap {place length} [lsort -stride 2 -index 0 $over_layers] {
    format "%s %.1f" $place [um $length]
  }] {, }]
  set cells [join [lmap {master count} [master_counts $repeaters] {string cat "$master $count"}] {, }]
  set origins [join [lmap {origin count} [origin_counts $repeaters] {string cat "$origin $count"}] {, }]
  puts $table [join [concat $leg $name $bits [format %.1f $span] [format %.1f [um $total]] $by_layer \
    [format %.1f [um $over_own]] [format %.1f [um $over_other]] [list [expr {$over_text eq "" ? "-" : $over_text}]] \
    [foreign_pins $nets $leg] [llength $repeaters] \
    [list [expr {$cells eq "" ? "-" : $cells}]] [list [expr {$origins eq "" ? "-" : $origins}]]] \t]
}
close $table
close $report
puts [exec cat $::env(BUS_REPORT)]
