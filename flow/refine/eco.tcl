# =============================================================================
# eco.tcl   Timing ECO on the routed fme_refine
# =============================================================================

set level_dir $::env(LEVEL_DIR)
set reports   $level_dir/reports
set corner    $::env(CORNERS)

read_db $level_dir/8_route.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/refine/report.tcl
source flow/refine/extract.tcl
set ::clock_tree_built 1
read_constraints constraints/fme_refine.func.sdc

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The SS session extracts and hands its parasitics, its Vt swaps and the
# setup slack of every tight endpoint to the FF session. Extraction drops the
# router's patches from the wires in memory, so only the FF session, which
# reads the parasitics back, writes a database.
set spef_file  $level_dir/8_eco.spef
set swap_file  $level_dir/8_eco_swaps.txt
set slack_file $level_dir/8_eco_setup_slack.txt
set slew_file  $level_dir/8_eco_slew_nets.txt

# Each session reads the SDC again once it has the parasitics, because the
# budgets' reference register is picked when the SDC is read, and sign-off
# picks it on extracted parasitics.

# Setup slack that a hold cell must leave at SS
set setup_reserve 10.0
set slack_listed  200.0

# =============================================================================
# Setup at SS
# =============================================================================

if {$corner eq "SS"} {
  extract_routed $spef_file
  read_constraints constraints/fme_refine.func.sdc
  write_timing_summary 8_eco_setup_before "extracted parasitics"

  # Only swaps from RVT to the LVT cell of the same name, which keeps the
  # outline and the pins, so that the wires stay as routed. The resizer's own
  # Vt swap took an RVT hold buffer to an LVT buffer of other pin shapes.
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # A swap marks its nets for the global router, which crashes unless it
  # has started.
  set incremental 0
  if {[sta::worst_slack -max] < 0} {
    global_route -start_incremental
    set incremental 1
  }
  for {set round 1} {$round <= 10 && [sta::worst_slack -max] < 0} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
        set inst [$block findInst $name]
        if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} continue
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr count
      }
    }
    puts [format "eco: swap round %d, %d cells to LVT, setup %.1f ps" $round $count [sta::worst_slack -max]]
    if {!$count} break
  }
  # Slew at SS: the driver of every pin within 5% of the kit's 320 ps limit
  # takes the faster Vt twin of the same cell, which keeps the wires.
  # Sign-off read 328.6 ps at one pin (place3269/A) after routing.
  set_max_transition 304 [current_design]
  report_check_types -max_slew -violators -no_line_splits > $reports/8_eco_slew.txt
  set_max_transition 320 [current_design]
  set handle [open $reports/8_eco_slew.txt]
  set slow_pins [regexp -all -inline -line {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} [read $handle]]
  close $handle
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set slew_swaps 0
  set slew_nets {}
  foreach {line pin_name} $slow_pins {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $driver]]]]
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && [string match *_ASAP7_75t_L [dict get $masters [$inst getName]]]
          && [[$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]] getSigType] ne "CLOCK"} {
        dict set slew_nets [get_full_name $net] [get_full_name $driver]
      }

      # Tie cells hold constant pins, which carry no transition, and their
      # swap stops the timer (equivCellsArcs).
      if {[string match TIE* $master]} continue
      foreach {from to} $faster {
        if {![string match *$from $master]} continue
        set twin_name [string range $master 0 end-[string length $from]]$to
        set twin [[ord::get_db] findMaster $twin_name]

        # SLVT has its LEF but no Liberty in the flow, and a swap to a cell
        # without a view stops the timer (equivCellsArcs), as it did on an
        # LVT AOI21x1 driver at 308 ps. Such a driver stays as it is.
        if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$twin_name]]} continue
        if {!$incremental} {
          global_route -start_incremental
          set incremental 1
        }
        $inst swapMaster $twin
        incr slew_swaps
        break
      }
    }
  }
  puts "eco: [expr {[llength $slow_pins] / 2}] pins within 5% of the slew limit, $slew_swaps drivers to a faster Vt"

  # An LVT driver has no faster twin with a view, so the FF session buffers
  # its net at the driver. Sign-off read 320.6 ps on such a net, an AOI21x1
  # across 80 um, where this session read 308 ps.
  set handle [open $slew_file w]
  dict for {net driver} $slew_nets {
    puts $handle [list $net $driver]
  }
  close $handle
  puts "eco: [dict size $slew_nets] nets with an LVT driver go to the FF session for a buffer"

  set handle [open $swap_file w]
  set swaps 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] eq $master} continue
    puts $handle [list [$inst getName] $master]
    incr swaps
  }
  close $handle
  puts "eco: $swaps Vt swaps for setup at SS"

  set handle [open $slack_file w]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $slack_listed] {
    puts $handle [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $handle

  write_timing_summary 8_eco_setup "extracted parasitics, after Vt swaps"
  exit
}

# =============================================================================
# Hold at FF
# =============================================================================

read_spef $spef_file
read_constraints constraints/fme_refine.func.sdc

# Incremental routing has to start before the first edit.
global_route -start_incremental

set changed_cells {}
set handle [open $swap_file]
foreach {name master} [read $handle] {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  dict set changed_cells $name swap
}
close $handle

# Slew buffers
set slew_cell BUFx4_ASAP7_75t_R
set handle [open $slew_file]
set slew_list [read $handle]
close $handle
set buffered 0
foreach {net_name driver_name} $slew_list {
  set driver [get_pins $driver_name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $driver]]]]
  set box [[$inst findITerm [get_property $driver lib_pin_name]] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  incr buffered
  insert_buffer -buffer_cell $slew_cell -load_pins $loads -location [list $x $y] \
    -buffer_name eco_slew_$buffered -net_name eco_slew_net_$buffered
  set buffer [[[$inst findITerm [get_property $driver lib_pin_name]] getNet] getITerms]
  foreach iterm $buffer {
    if {[string match eco_slew_* [[$iterm getInst] getName]]} {
      dict set changed_cells [[$iterm getInst] getName] new
    }
  }
  puts "eco: $net_name gets a $slew_cell at its driver $driver_name in front of [llength $loads] loads"
}

set setup_slack {}
set handle [open $slack_file]
foreach {name slack} [read $handle] {
  dict set setup_slack $name $slack
}
close $handle

write_timing_summary 8_eco_hold_before "extracted parasitics"

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------

# Each round puts one LVT hold cell in front of every endpoint that is inside
# the margin, the smallest cell whose delay at FF covers the need, where the
# setup slack at SS can pay about twice that delay. The new wires are not yet
# extracted, so a later round mends what the first left.
set hold_margin 6.0
set hold_cells {
  HB1xp67_ASAP7_75t_L 17.0
  HB2xp67_ASAP7_75t_L 25.0
  HB3xp67_ASAP7_75t_L 32.0
  HB4xp67_ASAP7_75t_L 40.0
}

proc hold_cell {need} {
  foreach {cell delay} $::hold_cells {
    if {$delay >= $need} { return [list $cell $delay] }
  }
  return [list $cell $delay]
}

set inserted 0
set skipped {}
for {set round 1} {$round <= 4} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set count 0
  foreach {name slack} $ends {
    lassign [hold_cell [expr {$hold_margin - $slack}]] cell delay
    set reserve [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : $slack_listed}]
    if {$reserve - 2 * $delay < $setup_reserve} {
      dict set skipped $name [list $slack $reserve]
      continue
    }
    set pin [get_pins $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    incr inserted
    incr count
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    dict set setup_slack $name [expr {$reserve - 2 * $delay}]
    # insert_buffer appends a number to the name, so the cell is found as the
    # new driver of the endpoint.
    set buffer [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    dict set changed_cells [[$buffer getInst] getName] new
  }
  puts "eco: hold round $round, [expr {[llength $ends] / 2}] endpoints inside $hold_margin ps, $count cells"
  if {!$count} break
}
dict for {name figures} $skipped {
  puts [format "eco: %s left at %.1f ps, its setup slack at SS is %.1f ps" $name {*}$figures]
}
write_timing_summary 8_eco_hold "extracted parasitics, new nets not yet routed"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every switching input meets a buffer of its own. Two scan inputs went
# straight into the first flop of their chains once hold no longer needed a
# cell there.
set port_cell BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set name eco_port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  insert_buffer -buffer_cell $port_cell -load_pins $pins -location [list $x $y] -buffer_name $name \
    -net_name ${name}_net
  set buffer [[[lindex $loads 0] getNet] getFirstOutput]
  dict set changed_cells [[$buffer getInst] getName] new
  puts "eco: [$bterm getName] gets a port buffer in front of [llength $loads] loads"
}

# -----------------------------------------------------------------------------
# Pass through
# -----------------------------------------------------------------------------

if {![dict size $changed_cells]} {
  puts "eco: nothing to mend, the routed database passes unchanged"
  file copy -force $level_dir/8_route.odb $level_dir/8_eco.odb
  exit
}
if {[lsearch -exact [dict values $changed_cells] new] < 0} {
  puts "eco: [dict size $changed_cells] Vt swaps and no new cell, so nothing is routed again"
  write_db $level_dir/8_eco.odb
  exit
}

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------

# Every cell that was placed before is locked, so that only the new ones move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# Run before the route: after detailed_route, check_setup stopped on an
# ambiguous command name "check_" inside OpenSTA.
check_constraints

# -----------------------------------------------------------------------------
# Route of the changed nets
# -----------------------------------------------------------------------------

# Only the nets of new cells lose their wires. A Vt swap keeps the outline
# and the pins, so its nets keep theirs.
set changed_nets {}
dict for {name kind} $changed_cells {
  if {$kind ne "new"} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets [$net getName] $net
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed_cells] cells changed, [dict size $changed_nets] nets routed again"

global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch, as in the top's ECO. The pin is read from the
# route's output, the nets of every cell within 1 um of its cell lose their
# wires, and the route runs again, up to five times.
set clear [expr {1 * [$block getDbUnitsPerMicron]}]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/8_eco_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= 5 || ![regexp {Pin (\S+) does not have (an )?access point} $route_log -> pin_name]} {
    error "eco: detailed route stopped (attempt $attempt): $message"
  }
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: detailed route stopped on $pin_name, whose instance is not in the block"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $clear}]
  set y0 [expr {[$box yMin] - $clear}]
  set x1 [expr {[$box xMax] + $clear}]
  set y1 [expr {[$box yMax] + $clear}]
  set cleared {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        dict set cleared [$net getName] 1
      }
    }
  }
  puts "eco: detailed route attempt $attempt stopped on $pin_name, [dict size $cleared] nets within 1 um of its cell are routed again"
}

set markers [detailed_route_num_drvs]
puts "eco: $markers violations after detailed route"

global_connect
check_supplies

# Violations that the route settles on go to eco_reroute.tcl, which make runs
# next in a process of its own.
if {$markers} {
  write_db $level_dir/8_eco_reroute.odb
  puts "eco: $markers violations left, written to 8_eco_reroute.odb for eco_reroute.tcl"
  exit
}
write_db $level_dir/8_eco.odb
