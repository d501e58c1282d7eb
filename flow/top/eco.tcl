# =============================================================================
# eco.tcl   Timing ECO on the routed fme_top
# =============================================================================

set level_dir $::env(LEVEL_DIR)
set reports   $level_dir/reports
set corner    $::env(CORNERS)

# The unfilled route is mended, and fill follows the new cells.
read_db $level_dir/8_route_unfilled.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1

source [file dirname [info script]]/slvt.tcl
read_constraints constraints/fme_top.func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -clock -layers {M4 M5 M6 M7}

# The timer sees extracted parasitics only once they are read back.
proc extract_routed {spef_file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The SS session extracts and hands its parasitics, its Vt swaps and the
# setup slack of every tight endpoint to the FF session. Extraction drops the
# router's patches from the wires in memory, so only the FF session, which
# reads the parasitics back, writes a database.
set spef_file    $level_dir/8_eco.spef
set swap_file    $level_dir/8_eco_swaps.txt
set slack_file   $level_dir/8_eco_setup_slack.txt
set hold_ss_file $level_dir/8_eco_hold_SS.txt
set slew_file    $level_dir/8_eco_slew_nets.txt

# Each session reads the SDC again once it has the parasitics, because the
# budgets' reference register is picked when the SDC is read, and sign-off
# picks it on extracted parasitics.

# Setup slack that a hold cell must leave at SS
set setup_reserve 10.0
set slack_listed  200.0

# Hold margin at both corners, and the margin of an endpoint whose path starts
# at a partition's output. The partition's timing view gives its outputs a
# later clock-to-output than the partition's own netlist does. Flat timing
# read -16.0 ps at FF into instance 0's return station where this level read
# +5.2 ps through the view, and -14.7 ps at SS into instance 1's where this
# level read +22.0 ps (release 1.0 run), so those endpoints keep that
# difference on top of the margin: 31 ps at FF and 46 ps at SS. The margin
# itself is 9 ps, since an input-port path that kept 6 ps before the route
# read -3.4 ps after it (first run of this stage).
set hold_margin 9.0
set partition_margin [dict get {FF 31.0 SS 46.0} $corner]

# The margin of an endpoint at a partition's input. Through the view this
# level read the worst input of u_refine_0 4.5 ps and of u_refine_1 10.8 ps
# better at FF than flat timing did, where a buffer beside the clock pin gave
# each a sharp edge (release 1.6), so those endpoints keep 12 ps more.
set partition_input_margin [expr {$hold_margin + 12.0}]

# The margin of an endpoint whose path starts at an input port. The port's
# input delay counts from the register that the SDC picks nearest the mean
# clock arrival, and each session picks it again on its own parasitics. On
# the first route of 0f3f7ab the final stage's pick stood 13.1 ps earlier at
# FF than the ECO's, and eight pix_data inputs that the ECO had left at 9 ps
# read down to -2.0 ps, so those endpoints keep 15 ps more.
set port_input_margin [expr {$hold_margin + 15.0}]

# Hold cells and their delay in ps at FF and at SS, from the kit's tables at
# a load of 1.44 fF
set hold_cells {
  HB1xp67_ASAP7_75t_L 11.3 20.7
  HB2xp67_ASAP7_75t_L 17.0 30.9
  HB3xp67_ASAP7_75t_L 23.4 42.3
  HB4xp67_ASAP7_75t_L 30.6 54.8
}

# Endpoints inside their margin at the corner of this session, as a list of
# endpoint, slack and need in ps
proc hold_needs {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::partition_margin] {
    set slack [get_property $path slack]
    set margin $::hold_margin
    set end [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $end] && [get_property $end ref_name] eq "fme_refine"} {
      set margin $::partition_input_margin
    }
    set start_pin [get_property $path startpoint]
    if {[get_property $start_pin is_port]} {
      set margin $::port_input_margin
    } else {
      set start [get_cells -quiet -of_objects $start_pin]
      if {[llength $start] && [get_property $start ref_name] eq "fme_refine"} {
        set margin $::partition_margin
      }
    }
    if {$slack >= $margin} continue
    lappend found [get_full_name [get_property $path endpoint]] $slack [expr {$margin - $slack}]
  }
  return $found
}

# In shift the AXI inputs count from clk's mean and land on clk_axi registers,
# as repair.tcl sets out. Both sessions add that reference to the func SDC
# before they look for hold, so that the hold cells cover both modes.
proc add_shift_reference {} {
  set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [get_ports -filter "direction == input" s_axi_*]
}

# Buffers by drive strength, for drivers of long wires that cross a partition,
# where no repeater can stand
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

# =============================================================================
# Setup at SS
# =============================================================================

if {$corner eq "SS"} {
  extract_routed $spef_file
  read_constraints constraints/fme_top.func.sdc
  write_timing_summary 8_eco_setup_before "extracted parasitics"

  # Only swaps to the next faster flavour of the same cell (RVT to LVT, LVT
  # to SLVT), which keeps the outline and the pins, so that the wires stay as
  # routed.
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # A swap marks its nets for the global router, which crashes unless it
  # has started.
  # Paths are swapped until they keep 5 ps, since the hold cells and the
  # new wires of the FF session cost a few.
  set setup_target 5.0
  set incremental 0
  if {[sta::worst_slack -max] < $setup_target} {
    global_route -start_incremental
    set incremental 1
  }
  for {set round 1} {$round <= 10 && [sta::worst_slack -max] < $setup_target} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $setup_target] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
        set inst [$block findInst $name]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base flavour]} continue
        set twin_name ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
        set twin [[ord::get_db] findMaster $twin_name]

        # A cell whose flavour has no Liberty loaded stops the timer on a swap.
        if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$twin_name]]} continue
        $inst swapMaster $twin
        incr count
      }
    }
    puts [format "eco: swap round %d, %d cells to a faster Vt, setup %.1f ps" $round $count [sta::worst_slack -max]]
    if {!$count} break
  }
  # Slew at SS, on every pin within 5% of the kit's 320 ps limit: the driver
  # takes the next larger buffer where it is a buffer, and the faster Vt twin
  # of the same cell otherwise. The nets that broke the limit at sign-off run
  # from one channel of the west leg to the next, past a partition, where no
  # repeater can stand: the FF session routes them again off the die's margin
  # (see there). Their names go to the FF session.
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set slew_nets {}
  set slew_swaps 0
  for {set round 1} {$round <= 6} {incr round} {
    set_max_transition 304 [current_design]
    report_check_types -max_slew -violators -no_line_splits > $reports/8_eco_slew.txt
    set_max_transition 320 [current_design]
    set handle [open $reports/8_eco_slew.txt]
    set slow_pins [regexp -all -inline -line {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} [read $handle]]
    close $handle
    set drivers {}
    foreach {line pin_name} $slow_pins {
      set net [get_nets -of_objects [get_pins $pin_name]]
      dict set slew_nets [get_full_name $net] 1
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        dict set drivers $name [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
    }
    set count 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      # Tie cells hold constant pins, which carry no transition, and their
      # swap stops the timer (equivCellsArcs).
      if {[string match TIE* $master]} continue
      set twin_name ""
      if {[regexp {^(BUFx[0-9f]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
        set index [lsearch -exact $buffer_sizes $size]
        if {$index >= 0 && $index < [llength $buffer_sizes] - 1} {
          set twin_name [lindex $buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
        }
      } else {
        foreach {from to} $faster {
          if {[string match *$from $master]} {
            set twin_name [string range $master 0 end-[string length $from]]$to
            break
          }
        }
      }
      if {$twin_name eq ""} continue
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$twin_name]]} continue
      if {!$incremental} {
        global_route -start_incremental
        set incremental 1
      }
      $inst swapMaster $twin
      incr count
      incr slew_swaps
    }
    puts "eco: slew round $round, [expr {[llength $slow_pins] / 2}] pins within 5% of the limit, $count drivers changed"
    if {!$count} break
  }
  puts "eco: $slew_swaps driver changes for slew at SS on [dict size $slew_nets] nets"
  set handle [open $slew_file w]
  foreach name [dict keys $slew_nets] {
    puts $handle [list $name]
  }
  close $handle

  set handle [open $swap_file w]
  set swaps 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] eq $master} continue
    puts $handle [list [$inst getName] $master]
    incr swaps
  }
  close $handle
  puts "eco: $swaps cells swapped or resized at SS"

  set handle [open $slack_file w]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $slack_listed] {
    puts $handle [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $handle

  # Hold at SS is mended in the FF session, which places the cells.
  add_shift_reference
  set handle [open $hold_ss_file w]
  foreach {name slack need} [hold_needs] {
    puts $handle [list $name $slack $need]
  }
  close $handle

  write_timing_summary 8_eco_setup "extracted parasitics, after Vt swaps and resizing"
  exit
}

# =============================================================================
# Hold at FF
# =============================================================================

read_spef $spef_file
read_constraints constraints/fme_top.func.sdc
add_shift_reference

# The die's margin beside a partition is 2.16 um wide and free of it on every
# layer, and the router ran long AXI nets along it on M3 (36 ohm/um against
# 12.5 on M7) past a whole partition, 152 um without room for a repeater,
# which broke the slew limit. Those margins are closed to M2 to M5 by routing
# obstructions, so that the nets routed again take M6 and M7 over the
# partition. No port and no partition pin stands on them. A capacity
# adjustment of the global router there left the nets on M3 (first run of
# this stage), since the margin is narrower than a routing cell. The
# partition's own obstructions start 0.42 um inside its edge, so a closed
# margin reaches 1 um into the partition: with the margin alone one net
# stayed on M3 in that gap (second run). Every net whose route guide runs
# in a closed margin on those layers is routed again.
set die [$block getDieArea]
set margin_limit [expr {5 * $dbu}]
set reach [expr {1 * $dbu}]
set margins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fme_refine"} continue
  set box [$inst getBBox]
  if {[$box xMin] - [$die xMin] < $margin_limit} {
    lappend margins [list [$die xMin] [$box yMin] [expr {[$box xMin] + $reach}] [$box yMax]]
  }
  if {[$die xMax] - [$box xMax] < $margin_limit} {
    lappend margins [list [expr {[$box xMax] - $reach}] [$box yMin] [$die xMax] [$box yMax]]
  }
  if {[$box yMin] - [$die yMin] < $margin_limit} {
    lappend margins [list [$box xMin] [$die yMin] [$box xMax] [expr {[$box yMin] + $reach}]]
  }
  if {[$die yMax] - [$box yMax] < $margin_limit} {
    lappend margins [list [$box xMin] [expr {[$box yMax] - $reach}] [$box xMax] [$die yMax]]
  }
}
set closed_layers {M2 M3 M4 M5}
set tech [[ord::get_db] getTech]
foreach margin $margins {
  lassign $margin x0 y0 x1 y1
  if {$x0 >= $x1 || $y0 >= $y1} continue
  foreach layer $closed_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  puts [format "eco: no %s in the margin %.2f %.2f %.2f %.2f" $closed_layers \
    {*}[lmap value $margin {expr {double($value) / $dbu}}]]
}
set margin_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $closed_layers} continue
    set box [$guide getBox]
    foreach margin $margins {
      lassign $margin x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        dict set margin_nets [$net getName] $net
        break
      }
    }
    if {[dict exists $margin_nets [$net getName]]} break
  }
}
puts "eco: [dict size $margin_nets] nets have a route guide in a closed margin"

# Incremental routing has to start before the first edit.
global_route -start_incremental

# A swap to the other Vt keeps the outline and the wires. A larger buffer is
# wider, so it is placed again and its nets are routed again.
set changed_cells {}
set handle [open $swap_file]
foreach {name master} [read $handle] {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  $inst swapMaster [[ord::get_db] findMaster $master]
  dict set changed_cells $name [expr {[[$inst getMaster] getWidth] == $width ? "swap" : "resized"}]
}
close $handle

# The slew nets lose their wires and are routed again. Their loads are
# connected again, which marks each net for the incremental global route.
set slew_nets {}
set handle [open $slew_file]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} continue
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    error "eco: slew net [lindex $line 0] is not in the block"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  dict set slew_nets [$net getName] $net
}
close $handle
dict for {name net} $margin_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  dict set slew_nets $name $net
}
puts "eco: [dict size $slew_nets] slew and margin nets routed again"

# -----------------------------------------------------------------------------
# Slew at the partitions' pins at FF
# -----------------------------------------------------------------------------

# The partition's views limit each input's slew to what its budget's driver
# gives at that corner, 44 to 77 ps at FF against 80 to 155 ps at SS, and the
# SS session's check left 7 wr_data pins of u_refine_0 and u_refine_1 up to
# 4.5 ps over at FF (release 1.5 sign-off). The driver of every pin within 5%
# of its FF limit takes the next larger buffer or the faster Vt twin, as at SS.
set pin_limits {}
set handle [open $::env(REFINE_VIEWS)/fme_refine_ff.lib]
set pin_name ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} continue
  if {$pin_name ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> limit]} {
    dict set pin_limits $pin_name $limit
  }
}
close $handle
if {![dict size $pin_limits]} {
  error "eco: no pin limits in $::env(REFINE_VIEWS)/fme_refine_ff.lib"
}

set partition_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fme_refine"] -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {[dict exists $pin_limits $name]} {
    lappend partition_pins $pin [dict get $pin_limits $name]
  }
}
if {![llength $partition_pins]} {
  error "eco: no partition input pin with a limit found"
}

set pin_slew_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set drivers {}
  foreach {pin limit} $partition_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 0.95 * $limit} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      dict set drivers $name [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
  }
  set count 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set twin_name ""
    if {[regexp {^(BUFx[0-9f]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
      set index [lsearch -exact $buffer_sizes $size]
      if {$index >= 0 && $index < [llength $buffer_sizes] - 1} {
        set twin_name [lindex $buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
      }
    } elseif {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
      set twin_name ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
    }
    if {$twin_name eq ""} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$twin_name]]} continue
    set width [[$inst getMaster] getWidth]
    $inst swapMaster $twin
    if {![dict exists $changed_cells $name] || [dict get $changed_cells $name] eq "swap"} {
      dict set changed_cells $name [expr {[$twin getWidth] == $width ? "swap" : "resized"}]
    }
    incr count
    incr pin_slew_swaps
  }
  puts "eco: pin slew round $round at FF, [dict size $drivers] drivers of pins within 5% of their limit, $count changed"
  if {!$count} break
}
puts "eco: $pin_slew_swaps driver changes for the partitions' pin limits at FF"

set setup_slack {}
set handle [open $slack_file]
foreach {name slack} [read $handle] {
  dict set setup_slack $name $slack
}
close $handle

# Need in ps at SS of each endpoint that the SS session found inside its margin
set ss_needs {}
set handle [open $hold_ss_file]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} continue
  lassign $line name slack need
  dict set ss_needs $name $need
}
close $handle
puts "eco: [dict size $ss_needs] endpoints inside their hold margin at SS"

write_timing_summary 8_eco_hold_before "extracted parasitics"

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------

# Each round puts one LVT hold cell in front of every endpoint that is inside
# its margin, the smallest cell whose delay covers the need at FF and, in the
# first round, the need that the SS session found. The setup slack at SS must
# pay the cell's delay there. The new wires are not yet extracted, so a later
# round mends what the first left.
proc hold_cell {need_ff need_ss} {
  foreach {cell delay_ff delay_ss} $::hold_cells {
    if {$delay_ff >= $need_ff && $delay_ss >= $need_ss} { break }
  }
  return [list $cell $delay_ss]
}

# Where the setup slack at SS cannot pay the cell that the margin asks for,
# the smallest cell that still brings the endpoint above 0 ps at FF is taken
# if the setup slack keeps 2 ps.
set setup_reserve_least 2.0
proc least_hold_cell {slack reserve} {
  foreach {cell delay_ff delay_ss} $::hold_cells {
    if {$slack ne "-" && $delay_ff < 1.0 - $slack} continue
    if {$reserve - $delay_ss >= $::setup_reserve_least} { return [list $cell $delay_ss] }
    return {}
  }
  return {}
}

set inserted 0
set skipped {}
for {set round 1} {$round <= 4} {incr round} {
  set ends {}
  foreach {name slack need} [hold_needs] {
    dict set ends $name [list $slack $need 0.0]
  }
  if {$round == 1} {
    dict for {name need} $ss_needs {
      if {[dict exists $ends $name]} {
        lassign [dict get $ends $name] slack need_ff
        dict set ends $name [list $slack $need_ff $need]
      } else {
        dict set ends $name [list "-" 0.0 $need]
      }
    }
  }
  set count 0
  dict for {name figures} $ends {
    lassign $figures slack need_ff need_ss
    lassign [hold_cell $need_ff $need_ss] cell delay
    set reserve [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : $slack_listed}]
    if {$reserve - $delay < $setup_reserve} {
      set least [least_hold_cell $slack $reserve]
      if {![llength $least]} {
        dict set skipped $name [list $slack $need_ss $reserve]
        continue
      }
      lassign $least cell delay
      dict unset skipped $name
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
    dict set setup_slack $name [expr {$reserve - $delay}]
    # insert_buffer appends a number to the name, so the cell is found as the
    # new driver of the endpoint.
    set buffer [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    dict set changed_cells [[$buffer getInst] getName] new
  }
  puts "eco: hold round $round, [dict size $ends] endpoints inside their margin, $count cells"
  if {!$count} break
}
dict for {name figures} $skipped {
  puts [format "eco: %s left at %s ps (SS need %.1f ps), its setup slack at SS is %.1f ps" $name {*}$figures]
}
write_timing_summary 8_eco_hold "extracted parasitics, new nets not yet routed"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every switching input meets a buffer of its own, also where a hold cell
# has taken the port buffer's place.
set port_cell BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  if {[$bterm getNet] eq "NULL"} continue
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
set moved [expr {[lsearch -exact [dict values $changed_cells] new] >= 0 ||
                  [lsearch -exact [dict values $changed_cells] resized] >= 0 || [dict size $slew_nets]}]
if {!$moved} {
  puts "eco: [dict size $changed_cells] Vt swaps and no new or resized cell, so nothing is routed again"
}

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------

# Only a new or resized cell moves, and only its nets are routed again.
if {$moved} {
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

  # Only the nets of new and resized cells lose their wires. A Vt swap keeps
  # the outline and the pins, so its nets keep theirs.
  set changed_nets $slew_nets
  dict for {name kind} $changed_cells {
    if {$kind eq "swap"} continue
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
  # that the ECO did not touch, whose neighbours' old wires block the pin's
  # new access. It keeps the database as it was. The error that reaches Tcl
  # holds only the message's number (the first clean-checkout run of 1051e92
  # stopped here on lambda\[7\]_reg/SE, which no new cell stood beside), so
  # the route's output is kept in a string too and the pin is read from it.
  # The nets of every cell within 1 um of the pin's cell lose their wires and
  # the route runs again, up to five times.
  set clear [expr {1 * $dbu}]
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
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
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

  # After a DRT-1231 stop the second route can settle on violations that its
  # iterations no longer remove (release 1.2: 1,136 from the fourth iteration
  # to the 64th). Routing the nets that the report names again in the same
  # session left them as they were, while the same on that run's failed
  # database read in a new process ended with no violation. So this session
  # writes the database and exits, and eco_reroute.tcl, run next by make in a
  # process of its own, routes the report's nets again, fills and writes
  # 8_eco.odb.
  if {$markers} {
    write_db $level_dir/8_eco_reroute.odb
    puts "eco: $markers violations left, written to 8_eco_reroute.odb for eco_reroute.tcl"
    exit
  }
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

source [file dirname [info script]]/eco_fill.tcl
