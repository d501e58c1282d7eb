# =============================================================================
# cts.tcl   Clock tree and post-tree repair of fme_refine
# =============================================================================

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

# Make runs this session with SS alone, and repair.tcl then takes hold at FF.
read_db $level_dir/5_place.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
read_constraints constraints/fme_refine.func.sdc

set_routing_layers -signal M2-M5 -clock M4-M5

# -----------------------------------------------------------------------------
# Register files off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the register files on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off before the
# tree is built and hung on its leaves afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm rclk] getNet]
  if {[[$inst findITerm wclk] getNet] ne $net} {
    error "[$inst getName] has its two clock pins on different nets"
  }
  lappend macro_clocks $inst $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# Dummy loads are left out, since the tree builder finds no physical master for
# the kit's inverter when several corners are loaded (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load

# The register files are unclocked until they are hung, so the checks wait.
set ::clock_tree_built 1
read_sdc constraints/fme_refine.func.sdc

# -----------------------------------------------------------------------------
# Register files onto the register tree
# -----------------------------------------------------------------------------

# The window banks stand at the die's edges, up to 130 um from the nearest leaf
# of the ungated tree, and a leaf that drove them over that distance put them
# 100 to 300 ps behind the flops. Each register file gets a buffer of its own
# beside its clock pins instead, fed from the level of the ungated tree above
# the nearest leaf that brings its pins closest to that leaf's flops.
proc leaf_nets {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[leaf_nets $output] }
    } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops} { lappend leaves $net }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach {inst net} $macro_clocks {
  set name [$inst getName]
  set box [[$inst findITerm rclk] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set leaf ""
  set best_distance -1
  foreach candidate [leaf_nets $net] {
    lassign [[[net_driver $candidate] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set leaf $candidate
      set best_distance $distance
    }
  }
  if {$leaf eq ""} {
    error "no leaf of the register tree below [$net getName] for $name"
  }

  set flop_pins {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flop_pins [get_pins "[[$iterm getInst] getName]/CLK"]
    }
  }
  estimate_parasitics -placement
  set target [mean_arrival $flop_pins]

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block clknet_macro_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $clock_net
  }
  set macro_pins [get_pins "$name/rclk"]

  # Up to three levels above the leaf, the closest arrival wins.
  set level [[[[net_driver $leaf] getInst] findITerm A] getNet]
  set best_level ""
  set best_error -1
  for {set step 0} {$step < 3 && $level ne "NULL"} {incr step} {
    [$buffer findITerm A] connect $level
    estimate_parasitics -placement
    set arrival [mean_arrival $macro_pins]
    set error [expr {abs($arrival - $target)}]
    puts [format "cts: %s from %s arrives at %.1f ps, its leaf's flops at %.1f" \
      $name [$level getName] $arrival $target]
    if {$best_error < 0 || $error < $best_error} {
      set best_level $level
      set best_error $error
    }
    [$buffer findITerm A] disconnect
    set driver [net_driver $level]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set level [[[$driver getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $best_level
  puts "cts: $name on clkbuf_macro_$index from [$best_level getName]"
  incr index
}

global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_clock_nets

# -----------------------------------------------------------------------------
# Ungated branch against the gated ones
# -----------------------------------------------------------------------------

# The tree builder balances the ungated branch against the gated ones with a
# chain of delay buffers at its head, and in the first pass it overshot: the
# ungated flops came 48 ps after the gated ones at SS. Every input register
# is on that branch and the input budgets count from the mean, so each input
# needed about 80 ps of hold buffers at FF, which cost 340 ps at SS. Delay
# buffers are taken off the chain, or added to it, until the ungated flops'
# mean is within half a buffer of the gated flops' mean.
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock prop\)} [$path tag]]} { set found [$path arrival] }
  }
  $paths finish
  return $found
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# The buffers from a flop's clock pin up to the first clock gate or the port
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [list gated $path] }
    lappend path $inst
    set net [input_net $inst]
  }
  return [list ungated $path]
}

set gated_pins {}
set ungated_pins {}
set head {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [clock_path [$inst findITerm CLK]] kind path
  set pin [get_pins "[$inst getName]/CLK"]
  if {$kind eq "gated"} {
    lappend gated_pins $pin
  } else {
    lappend ungated_pins $pin
    if {![llength $head]} {
      set head [lreverse $path]
      set probe $inst
    }
  }
}

# Mean of the early and late arrival of each flop, averaged per branch kind
proc branch_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([clock_arrival $pin min] + [clock_arrival $pin max]) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

proc branch_offset {} {
  global gated_pins ungated_pins
  estimate_parasitics -placement
  sta::worst_slack -max
  return [expr {[branch_mean $ungated_pins] - [branch_mean $gated_pins]}]
}

# The chain is the run of single-load buffers below the port, and only the
# tree builder's own delay buffers in it are taken off.
set chain {}
foreach inst $head {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] != 2} break
  if {[string match delaybuf_* [$inst getName]]} { lappend chain $inst }
}

# The resizer's own commands edit the tree, because it keeps a list of
# drivers that an odb edit leaves stale, and repair_design then crashed.
set dbu [$block getDbUnitsPerMicron]
set offset [branch_offset]
set step_delay 0.0
if {[llength $chain]} {
  set last [[lindex $chain end] getName]
  set step_delay [expr {[clock_arrival [get_pins $last/Y] max] - [clock_arrival [get_pins $last/A] max]}]
}
puts [format "cts: ungated flops (%d) %.1f ps after the gated ones (%d), %d delay buffers at the head" \
  [llength $ungated_pins] [expr {$offset * 1e12}] [llength $gated_pins] [llength $chain]]
set added 0
set removed 0
for {set step 0} {$step < 8} {incr step} {
  if {abs($offset) <= $step_delay / 2} break
  if {$offset > 0} {
    if {![llength $chain]} break
    remove_buffers [[lindex $chain end] getName]
    set chain [lrange $chain 0 end-1]
    incr removed
  } else {
    set first [lindex [lreverse [lindex [clock_path [$probe findITerm CLK]] 1]] 0]
    lassign [$first getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$first getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkdelay_$added -net_name clkdelay_net_$added
    incr added
  }
  set before $offset
  set offset [branch_offset]
  set step_delay [expr {abs($before - $offset)}]
  puts [format "cts: ungated flops %.1f ps after the gated ones, %d delay buffers removed, %d added" \
    [expr {$offset * 1e12}] $removed $added]
}
if {$added} { detailed_placement }

# -----------------------------------------------------------------------------
# Post-tree repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the SDC is read again before any repair.
read_constraints constraints/fme_refine.func.sdc

# Both modes hold scan_en by case analysis, and repair_design leaves a constant
# net alone, so its 8,000 loads would stay on one unbuffered wire. It is freed
# while the design is repaired and held again before timing repair.
unset_case_analysis [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin 20 -repair_tns 100

detailed_placement

# optimize_mirroring runs in a session of its own (cts_mirror.tcl).
write_db $level_dir/6_cts_legal.odb
