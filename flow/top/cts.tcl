# =============================================================================
# cts.tcl   Clock tree and post-tree repair of fme_top
# =============================================================================

read_db $::env(LEVEL_DIR)/5_place.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_balance.tcl
read_constraints constraints/fme_top.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The partitions block M1 to M5, so a clock wire that crosses one runs on M6
# or M7. Elsewhere the tree stays on M4 and M5.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layers {M4 M5 M6 M7}

# -----------------------------------------------------------------------------
# SRAMs off the tree
# -----------------------------------------------------------------------------

# The tree builder puts every block on one macro tree, clocked well ahead of
# the flops. The SRAMs are taken off before the tree is built and hung on its
# leaves afterwards. The partitions stay on the macro tree while it is built
# and get feeds of their own below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# The register clock is left out while the tree is built. As a clock of its
# own, its branch has no arrival from clk, which the latency balancing reads
# as zero and pads with hundreds of delay buffers. Without it, the branch
# behind the gate is balanced like every other gated branch. The SDC that is
# read after the tree defines it again.
delete_generated_clock [get_clocks clk_axi]

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load

# -----------------------------------------------------------------------------
# Cloned clock gates
# -----------------------------------------------------------------------------

# The tree builder clones a few clock gates next to a handful of their flops,
# far from the enable logic. Each clone then sees its enable through 150 ps of
# wire after repair and misses its gating check. A clone becomes a clock
# buffer on the original gate's output, which keeps its branch buffered where
# it stands: merging the branch straight onto the original gate left 44 flops
# on one long wire at 202 ps of clock slew.
proc remove_dangling {net} {
  global block
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set clone_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clones [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] && [string match clone_* [$inst getName]] ? $inst : [continue]}
}]
set converted 0
foreach clone $clones {
  regexp {^clone_\d+_(.*)$} [$clone getName] -> original_name
  set original [$block findInst $original_name]
  if {$original eq "NULL"} continue
  set source [[$original findITerm GCLK] getNet]
  set gated  [[$clone findITerm GCLK] getNet]
  set enable [[$clone findITerm ENA] getNet]
  lassign [$clone getLocation] x y
  set name [$clone getName]
  odb::dbInst_destroy $clone
  set buffer [odb::dbInst_create $block $clone_buffer ${name}_buf]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $gated
  remove_dangling $enable
  incr converted
}
puts "cts: $converted cloned clock gates turned into clock buffers"

# -----------------------------------------------------------------------------
# Registers on the trunk
# -----------------------------------------------------------------------------

# The tree builder hangs a few registers straight on a net of its upper levels,
# which also drives leaf buffers up to 90 um away. Such a register sees the
# trunk's slow edge at the far end of its long wire, one buffer earlier than
# its neighbours behind their leaf buffers: 13 flops on one trunk net read
# 93 ps of clock slew at TT at sign-off against the 60 ps limit (first build
# on the restated port budgets), and one read 56.8 ps at TT on placement
# parasitics after the tree stage of the next. The registers of every net
# that also drives a clock buffer move to a leaf buffer of their own at their
# centroid, at the depth of the leaves beside them.
set trunk_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend registers $iterm
    } elseif {[regexp {^BUF} $master]} {
      incr buffers
    }
  }
  if {!$buffers || ![llength $registers]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name clkbuf_trunk_[incr trunks]
  set buffer [odb::dbInst_create $block $trunk_buffer $name]
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_trunk_$trunks]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $output
  }
  puts [format "cts: %s takes %d registers off %s, which drives %d buffers" $name [llength $registers] \
    [$net getName] $buffers]
}
puts "cts: $trunks trunk nets freed of registers"

# -----------------------------------------------------------------------------
# Long leaves
# -----------------------------------------------------------------------------

# The tree builder clustered a gated branch's few flops over 130 um into one
# leaf, 93 ps of clock slew at TT against the 60 ps limit. Flops more than
# 50 um from their leaf buffer get a buffer of their own at their centroid,
# driven from the leaf buffer's input. Hung below the leaf buffer, it put
# three result port registers about 75 ps behind their branch at SS.
proc driver_input {inst} {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return $input }
  }
  return "NULL"
}

set leaf_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set far_limit [expr {50 * $dbu}]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} { lappend far $iterm }
  }
  if {![llength $far]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name clksplit_[incr split]
  set buffer [odb::dbInst_create $block $leaf_buffer ${name}_buf]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[driver_input [$driver getInst]] getNet]
  [$buffer findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  puts [format "cts: %s splits %d flops off %s" $name [llength $far] [$net getName]]
}
puts "cts: $split long leaves split"

# -----------------------------------------------------------------------------
# Partition feeds
# -----------------------------------------------------------------------------

# The tree builder hangs the partitions on its macro tree with the clock gates,
# on nets of up to 165 um from one buffer, so a pin can see a slow edge at the
# end of a long wire. A view's insertion holds for a sharp edge at the pin, and
# a path of long wires scales from SS to FF unlike the registers' path of
# cells, so a partition balanced at SS alone can stand late at FF. Each
# partition is fed instead from the root chain of the register tree, through
# BUFx12 repeaters at most 30 um apart and one beside its pin. That path is
# cells and short wires, so its arrival scales from SS to FF like the
# registers' own, and the part of it that it shares with them is common to
# both ends of every bus segment. The tap is the latest net of the chain that
# still leaves the partition early at SS; delay buffers at the pin then
# balance it in cts_partitions.tcl, at SS and FF together.
# The feeds are built before the gated branches are balanced, since the
# partitions' pins and long wires load the macro tree that also clocks the
# gates. Built after the balance (release 1.7), the earliest of the top's
# registers at SS came at 620.2 ps against 652.9 ps in release 1.6, their mean
# at 684.3 against 692.3 ps, and sign-off's port skew read 52.9 ps at
# axi_phase_q_reg.
set feed_cell    [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed_spacing [expr {30 * $dbu}]
set feed_step_ss [dict get $partition_step SS]

# Nets from the clk port to the register tree's first buffer, port first
proc root_chain {} {
  global block
  set root [$block findInst clkbuf_regs_0_clk]
  if {$root eq "NULL"} {
    error "no register tree root clkbuf_regs_0_clk"
  }
  set chain {}
  set net [[driver_input $root] getNet]
  while {$net ne "NULL"} {
    set chain [linsert $chain 0 $net]
    if {[llength [$net getBTerms]]} {
      return $chain
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [driver_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "the register tree's root chain does not reach the clk port"
}

# Boxes that no cell may stand on: the partitions, the SRAMs and the notch
proc obstructions {} {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
  }
  return {}
}

# A point on an obstruction moves 1 um past its nearest edge.
proc clear_point {x y boxes} {
  global dbu
  for {set step 0} {$step < 4} {incr step} {
    set box [inside $x $y $boxes]
    if {![llength $box]} break
    lassign $box x0 y0 x1 y1
    set gap [expr {1 * $dbu}]
    set moves [list [expr {$x - $x0}] [list [expr {$x0 - $gap}] $y] [expr {$x1 - $x}] [list [expr {$x1 + $gap}] $y] \
                    [expr {$y - $y0}] [list $x [expr {$y0 - $gap}]] [expr {$y1 - $y}] [list $x [expr {$y1 + $gap}]]]
    lassign [lindex [lsort -integer -stride 2 -index 0 $moves] 1] x y
  }
  return [list $x $y]
}

# Points every spacing along an L from one point to another, without either
# end, on the L that crosses fewer obstructions
proc feed_points {x0 y0 x1 y1 spacing boxes} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set best {}
  set best_blocked -1
  foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
    lassign $corner cx cy
    set points {}
    set blocked 0
    for {set index 1} {$index < $segments} {incr index} {
      set along [expr {double($length) * $index / $segments}]
      set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
      if {$along <= $first} {
        set fraction [expr {$first ? $along / $first : 0.0}]
        set px [expr {int($x0 + ($cx - $x0) * $fraction)}]
        set py [expr {int($y0 + ($cy - $y0) * $fraction)}]
      } else {
        set second [expr {$length - $first}]
        set fraction [expr {($along - $first) / $second}]
        set px [expr {int($cx + ($x1 - $cx) * $fraction)}]
        set py [expr {int($cy + ($y1 - $cy) * $fraction)}]
      }
      if {[llength [inside $px $py $boxes]]} { incr blocked }
      lappend points [list $px $py]
    }
    if {$best_blocked < 0 || $blocked < $best_blocked} {
      set best $points
      set best_blocked $blocked
    }
  }
  return [lmap point $best {clear_point {*}$point $boxes}]
}

proc net_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc feed_buffer {name x y input} {
  global block feed_cell
  set buffer [odb::dbInst_create $block $feed_cell ${name}_buf]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max

# SS arrival at each net of the chain, at the next buffer's input
set chain [root_chain]
set chain_arrivals {}
set next_buffers [lrange [lmap net $chain {
  expr {[$net getFirstOutput] eq "NULL" ? [continue] : [[$net getFirstOutput] getInst]}
}] 0 end]
lappend next_buffers [$block findInst clkbuf_regs_0_clk]
foreach net $chain buffer $next_buffers {
  set arrival [clock_arrival [get_pins [$buffer getName]/A] SS max]
  if {$arrival eq ""} {
    error "no SS arrival on the root chain's net [$net getName]"
  }
  lappend chain_arrivals $arrival
}

set boxes [obstructions]
set feeds [open $top_dir/reports/6_cts_partition_feeds.txt w]
puts $feeds [format "%-12s %-24s %9s %9s %10s %10s" partition tap "tap SS" cells "length um" "target SS"]
foreach leg {0 1 2 3} {
  set part u_refine_$leg
  set inst [$block findInst $part]
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # The buffer beside the pin stands 1 um outside the partition's edge.
  set part_box [$inst getBBox]
  if {$pin_x - [$part_box xMin] < [$part_box xMax] - $pin_x} {
    set near_x [expr {[$part_box xMin] - 1 * $dbu - [$feed_cell getWidth]}]
  } else {
    set near_x [expr {[$part_box xMax] + 1 * $dbu}]
  }
  set near_y [expr {$pin_y - [$feed_cell getHeight] / 2}]

  # Latest tap whose repeaters leave the partition early at SS
  set target [expr {[station_mean_at $leg SS] - [view_port_insertion SS]}]
  set tap 0
  for {set index 0} {$index < [llength $chain]} {incr index} {
    lassign [net_location [lindex $chain $index]] x y
    set length [expr {abs($near_x - $x) + abs($near_y - $y)}]
    set cells [expr {max(1, int(ceil(double($length) / $feed_spacing)))}]
    if {[lindex $chain_arrivals $index] + $cells * $feed_step_ss <= $target - $feed_step_ss / 2} {
      set tap $index
    }
  }
  set tap_net [lindex $chain $tap]
  lassign [net_location $tap_net] x y
  set points [feed_points $x $y $near_x $near_y $feed_spacing $boxes]
  lappend points [list $near_x $near_y]

  set old [$clock_pin getNet]
  $clock_pin disconnect
  remove_dangling $old
  set net $tap_net
  set index 0
  foreach point $points {
    set net [feed_buffer partfeed_${leg}_[incr index] {*}$point $net]
  }
  $clock_pin connect $net
  puts $feeds [format "%-12s %-24s %9.1f %9d %10.1f %10.1f" $part [$tap_net getName] \
    [lindex $chain_arrivals $tap] [llength $points] \
    [expr {double(abs($near_x - $x) + abs($near_y - $y)) / $dbu}] $target]
}
close $feeds

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# The tree builder's latency balancing leaves the gated branches up to 100 ps
# apart at SS. Each branch that is early against the mean of all flops gets
# buffers in front of its gate until its flops line up. Late branches stay:
# delaying the ungated tree to the latest branch took 75 ps more from every
# clock-gate enable launched there (setup -176 ps at SS after repair).
set_propagated_clock [all_clocks]
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input [driver_input $inst]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return free
}

# Mean SS arrival of each gate's flops, of the ungated ones under "free" and
# of all under "all"
proc branch_means {} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set sums {}
  set all {}
  set flops [get_cells -filter "ref_name != fme_refine && ref_name !~ fakeram_*" \
    [all_registers -edge_triggered -cells]]
  foreach pin [get_pins -of_objects $flops -filter "is_clock"] {
    set arrival [clock_arrival $pin SS max]
    if {$arrival eq ""} continue
    dict lappend sums [gate_of [sta::sta_to_db_pin $pin]] $arrival
    lappend all $arrival
  }
  set means [dict map {key values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  dict set means all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  return $means
}

set delay_index 0
proc delay_input {inst pin count} {
  global block delay_cell delay_index
  set input [$inst findITerm $pin]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set name gatedelay_[incr delay_index]
    set buffer [odb::dbInst_create $block $delay_cell ${name}_buf]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input connect $output
  }
}

# One buffer a branch first gives each branch's step, then the rest follow.
set means [branch_means]
set target [dict get $means all]
set first {}
dict for {branch mean} $means {
  if {$branch in {all free} || $target - $mean < 15.0} continue
  delay_input $branch CLK 1
  dict set first $branch $mean
}

set means [branch_means]
set target [dict get $means all]
set delays [open $top_dir/reports/6_cts_gate_delays.txt w]
puts $delays [format "target %.1f ps at SS, the mean of all flops" $target]
puts $delays [format "%-56s %8s %8s %6s" branch "mean ps" "step ps" added]
dict for {branch before} $first {
  set step [expr {max(5.0, [dict get $means $branch] - $before)}]
  set count [expr {max(0, int(round(($target - [dict get $means $branch]) / $step)))}]
  delay_input $branch CLK $count
  puts $delays [format "%-56s %8.1f %8.1f %6d" [$branch getName] $before $step [expr {$count + 1}]]
}
close $delays

# -----------------------------------------------------------------------------
# Far register leaves
# -----------------------------------------------------------------------------

# The tree builder gave the three registers beside the axi_phase port, in the
# channel between two partitions at the west edge, a leaf buffer driven over
# 179 um of wire from the hub strip. Their leaf stood 66 ps after the port
# registers' mean at SS on placement parasitics, and sign-off's port skew
# read 52.9 ps at axi_phase_q_reg against the 50 ps limit (release 1.7). A
# register leaf whose input wire is longer than 100 um is driven one level
# higher up its branch while its flops stand more than 20 ps after their
# branch's mean at SS, at most three levels, and only while each level
# brings them nearer that mean.
proc leaf_arrival {leaf} {
  set arrivals {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/CLK] SS max]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} { return "" }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set far_wire [expr {100 * $dbu}]
set far_leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set flops 0
  set others 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr flops } else { incr others }
  }
  if {!$flops || $others} continue
  lassign [[$driver getInst] getLocation] dx dy
  lassign [$inst getLocation] x y
  if {abs($x - $dx) + abs($y - $dy) > $far_wire} { lappend far_leaves $inst }
}

set far_report [open $top_dir/reports/6_cts_far_leaves.txt w]
puts $far_report [format "%-34s %-28s %10s %10s %6s" leaf branch "before ps" "after ps" levels]
foreach leaf $far_leaves {
  set branch [gate_of [$leaf findITerm A]]
  set branch_name [expr {$branch eq "free" ? "free" : [$branch getName]}]
  set means [branch_means]
  set excess [expr {[leaf_arrival $leaf] - [dict get $means $branch]}]
  set before $excess
  set levels 0
  while {$excess > 20.0 && $levels < 3} {
    set input [$leaf findITerm A]
    set lower [$input getNet]
    set driver [$lower getFirstOutput]
    set upper [driver_input [$driver getInst]]
    if {$upper eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    $input disconnect
    $input connect [$upper getNet]
    set means [branch_means]
    set moved [expr {[leaf_arrival $leaf] - [dict get $means $branch]}]
    # A level that leaves the flops further from their branch is undone.
    if {abs($moved) >= abs($excess)} {
      $input disconnect
      $input connect $lower
      break
    }
    set excess $moved
    incr levels
  }
  puts $far_report [format "%-34s %-28s %+10.1f %+10.1f %6d" [$leaf getName] $branch_name $before $excess $levels]
}
close $far_report
puts "cts: [llength $far_leaves] far register leaves"

# -----------------------------------------------------------------------------
# SRAMs onto the leaves
# -----------------------------------------------------------------------------

proc leaf_nets {net} {
  set leaves {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(clkbuf|delaybuf|gatedelay)_} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    incr buffers
    lappend leaves {*}[leaf_nets $output]
  }
  if {!$buffers} { return [list $net] }
  return $leaves
}

# Clock gates hang on branches that are clocked early, so only a leaf that
# drives nothing but flops is taken.
proc register_leaf {net} {
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr flops
  }
  return [expr {$flops > 0}]
}

set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_buffers 0
foreach {iterm net} $sram_clocks {
  set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
  set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
  set best $net
  set best_distance -1
  foreach leaf [leaf_nets $net] {
    if {![register_leaf $leaf]} continue
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best_distance < 0} {
    error "no register leaf of the tree found for [[$iterm getInst] getName]"
  }
  # An SRAM's clock pin loads 25 fF, more than a whole leaf of flops, and on a
  # register leaf it slowed that leaf's edge to 44 ps at TT on placement
  # parasitics, against about 15 ps on the other leaves. Each SRAM gets a
  # buffer of its own beside its pin, driven from the leaf buffer's input, at
  # the leaf's depth.
  set leaf_driver [$best getFirstOutput]
  set parent [[[$leaf_driver getInst] findITerm A] getNet]
  set name clkbuf_sram_[incr sram_buffers]
  # The buffer stands 1 um outside the macro's edge nearest the pin.
  set macro [[$iterm getInst] getBBox]
  set edges [list \
    [expr {$pin_x - [$macro xMin]}] [list [expr {[$macro xMin] - 1 * $dbu - [$sram_buffer getWidth]}] $pin_y] \
    [expr {[$macro xMax] - $pin_x}] [list [expr {[$macro xMax] + 1 * $dbu}] $pin_y] \
    [expr {$pin_y - [$macro yMin]}] [list $pin_x [expr {[$macro yMin] - 1 * $dbu - [$sram_buffer getHeight]}]] \
    [expr {[$macro yMax] - $pin_y}] [list $pin_x [expr {[$macro yMax] + 1 * $dbu}]]]
  set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation {*}$nearest
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  puts [format "cts: %s/clk on %s beside %s, whose buffer stands %.1f um away" [[$iterm getInst] getName] \
    $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Delay buffers at the pins and the repair after the tree follow in
# cts_partitions.tcl, which holds SS and FF together.
write_db $top_dir/6_cts_built.odb
