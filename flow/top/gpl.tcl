# =============================================================================
# gpl.tcl   Global placement, bus stations and scan of fme_top
# =============================================================================

read_db $::env(LEVEL_DIR)/3_pdn.odb
source [file dirname [info script]]/setup.tcl
read_constraints constraints/fme_top.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Top signals stay on M2 to M7, since M8 and M9 carry only supply.
set_routing_layers -signal M2-M7 -clock M2-M7

# -----------------------------------------------------------------------------
# Bus stations
# -----------------------------------------------------------------------------

# The stations are found from the partitions' pins, not by name: the far
# station drives a partition's inputs, the near one feeds the far one, and the
# return station takes the partition's outputs.
proc is_register {inst} {
  return [string match DFFHQN* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers that drive the net, looking back through up to two repeaters
proc registers_driving {net {depth 2}} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [is_repeater $inst]} {
      lappend found {*}[registers_driving [input_net $inst] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Registers that the net reaches, looking forward through up to two repeaters
proc registers_driven {net {depth 2}} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth > 0 && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[registers_driven [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc d_net {flop} {
  return [[$flop findITerm D] getNet]
}

proc unique_insts {insts} {
  set seen {}
  foreach inst $insts { dict set seen [$inst getName] $inst }
  return [dict values $seen]
}

# Point at a fraction of a path of corners, in um
proc along {path fraction} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set length [expr {$length + hypot($x1 - $x0, $y1 - $y0)}]
  }
  set left [expr {$fraction * $length}]
  for {set index 0} {$index + 3 < [llength $path]} {incr index 2} {
    lassign [lrange $path $index [expr {$index + 3}]] x0 y0 x1 y1
    set step [expr {hypot($x1 - $x0, $y1 - $y0)}]
    if {$left <= $step || $index + 5 >= [llength $path]} {
      set part [expr {$step > 0 ? min(1.0, $left / $step) : 0.0}]
      return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
    }
    set left [expr {$left - $step}]
  }
}

# Landmarks of the data flow, from the floorplan
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_x [expr {[$notch xMin] / double($dbu)}]
set notch_y [expr {[$notch yMin] / double($dbu)}]
set corner  [list [expr {$notch_x - 10.0}] [expr {$notch_y - 10.0}]]

set ctu_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getBBox] : [continue]}}]
set hub [list [expr {[tcl::mathfunc::min {*}[lmap box $ctu_boxes {$box xMin}]] / double($dbu) - 12.0}] \
  [expr {([tcl::mathfunc::min {*}[lmap box $ctu_boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $ctu_boxes {$box yMax}]]) / 2.0 / $dbu}]]

set res_x [lmap bterm [$block getBTerms] {expr {[string match res_* [$bterm getName]] ? [[$bterm getBBox] xMin] : [continue]}}]
set decision [list [expr {([tcl::mathfunc::min {*}$res_x] + [tcl::mathfunc::max {*}$res_x]) / 2.0 / $dbu}] 12.0]

# A path from the hub or from decision to a partition turns at the inner
# corner whenever the straight line would cross the notch.
proc route_path {from to} {
  global corner notch_x notch_y
  lassign $from x0 y0
  lassign $to x1 y1
  set crosses 0
  foreach fraction {0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9} {
    set x [expr {$x0 + $fraction * ($x1 - $x0)}]
    set y [expr {$y0 + $fraction * ($y1 - $y0)}]
    if {$x > $notch_x - 5.0 && $y > $notch_y - 5.0} { set crosses 1 }
  }
  return [expr {$crosses ? [list {*}$from {*}$corner {*}$to] : [list {*}$from {*}$to]}]
}

# Length of a path of corners, in um
proc path_length {path} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set length [expr {$length + hypot($x1 - $x0, $y1 - $y0)}]
  }
  return $length
}

# Flops of one station by name, since the station module is kept whole. The
# database escapes the brackets of a name.
proc station_flops {leg station} {
  global block
  set prefix "u_pixel_hub.g_leg\[$leg\].$station."
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $name] && [is_register $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# The far station sits 15 um of path before the point 8 um out of the pin
# edge, so the last hop into the partition is short, and the near station
# halves the rest. The leg of each partition is read from the flops that
# drive its pins.
set far_gap 15.0
set stations {}
foreach part [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fme_refine" ? $inst : [continue]}}] {
  set name [$part getName]
  set box  [$part getBBox]
  set legs {}
  foreach iterm [$part getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach flop [registers_driving [$iterm getNet]] {
      if {[regexp {^u_pixel_hub\.g_leg\\?\[(\d+)\\?\]\.u_station_2\.} [$flop getName] -> leg]} {
        dict set legs $leg 1
      }
    }
  }
  if {[dict size $legs] != 1} {
    error "$name is driven by the far stations of legs [dict keys $legs], not by one"
  }
  set leg [dict keys $legs]
  if {$name ne "u_refine_$leg"} {
    error "$name is driven by leg $leg, where the clock balance expects u_refine_$leg"
  }

  # Pin edge of the partition, 8 um out into the top's logic
  set pin_x [expr {[$part getOrient] eq "MY" ? [$box xMin] / double($dbu) - 8.0 : [$box xMax] / double($dbu) + 8.0}]
  set pin_point [list $pin_x [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

  set to_part   [route_path $hub $pin_point]
  set to_result [route_path $pin_point $decision]
  set far_at    [expr {max(0.5, 1.0 - $far_gap / [path_length $to_part])}]
  foreach {label station point} [list near u_station_1 [along $to_part [expr {$far_at / 2.0}]] \
                                      far u_station_2 [along $to_part $far_at] \
                                      return u_return [along $to_result 0.3]] {
    set flops [station_flops $leg $station]
    if {![llength $flops]} {
      error "no $label station found for $name"
    }
    lappend stations $name $label $flops $point
  }
}

# The hub's steering registers start every forward bus, so they stand as one
# block beside the CTU buffer where the paths begin.
set steering [lmap inst [$block getInsts] {
  expr {[string match u_pixel_hub.steer_* [$inst getName]] && [is_register $inst] ? $inst : [continue]}
}]
if {![llength $steering]} {
  error "no steering register of the hub found"
}
lappend stations hub steering $steering $hub

# Each station is placed as a block on its point of the path, one flop on
# every second row and every 2 um, and held there through global placement so
# that its reset gates and repeaters gather round it. Detailed placement
# legalizes the blocks.
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27
set station_report [open $top_dir/reports/bus_stations.txt w]
puts $station_report [format "%-12s %-8s %6s  %s" partition station flops "centre (um)"]
foreach {name label flops point} $stations {
  lassign $point x y
  set columns [expr {int(ceil(sqrt([llength $flops] * 0.54 / 2.0)))}]
  set rows    [expr {int(ceil([llength $flops] / double($columns)))}]
  set x0 [expr {$x - $columns * 1.0}]
  set y0 [expr {$y - $rows * 0.27}]
  set index 0
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set column [expr {$index % $columns}]
    set row    [expr {$index / $columns}]
    set fx [expr {[$core xMin] + round((($x0 + 2.0 * $column) * $dbu - [$core xMin]) / ($site_width * $dbu)) * round($site_width * $dbu)}]
    set fy [expr {[$core yMin] + (2 * int(round((($y0 + 0.54 * $row) * $dbu - [$core yMin]) / (2 * $row_height * $dbu)))) * round($row_height * $dbu)}]
    $flop setLocation $fx $fy
    $flop setPlacementStatus FIRM
    incr index
  }
  puts $station_report [format "%-12s %-8s %6d  %.1f %.1f" $name $label [llength $flops] $x $y]
}
close $station_report

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The partitions and SRAMs are fixed since the floorplan.
global_placement -density 0.55 -pad_left 1 -pad_right 1 -timing_driven

# The stations are legalized with the rest of the cells from here on.
foreach {name label flops point} $stations {
  foreach flop $flops { $flop setPlacementStatus PLACED }
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The top's own flops form chains 16 to 19. The reset synchronizers stay plain
# flops, and the partitions' chains are already tied to their ports in the RTL.
set scan_chain_count 4
set scan_first_port  16
source [file dirname [info script]]/../common/scan.tcl

global_connect

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

check_constraints
check_macros
check_supplies 0

estimate_parasitics -placement
write_timing_summary 4_gpl
write_db $top_dir/4_gpl.odb
