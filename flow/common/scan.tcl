# =============================================================================
# scan.tcl   Scan flop swap and stitching by location
# =============================================================================

# Sourced after global placement with scan_chain_count and scan_first_port set.
# Each chain k runs from scan_in[scan_first_port + k] to the scan_out of the
# same index.

set block [ord::get_db_block]
set level_dir $::env(LEVEL_DIR)
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

# -----------------------------------------------------------------------------
# Reset synchronizers
# -----------------------------------------------------------------------------

# Synthesis lists the synchronizer stages, which stay plain flops.
set synchronizers {}
set handle [open $level_dir/1_synth.sync.txt r]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  regsub {^[^/]+/} $name {} name
  regsub -all {\\} $name {} name
  dict set synchronizers $name 1
}
close $handle

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# SDFHx1 has the pins of DFFHQNx1 plus SE and SI. dbInst swapMaster needs the
# same pins, so every flop is rebuilt in place under its own name.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_flops {}
set kept 0

foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $synchronizers [string map {\\ {}} $name]]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_en_net
  lappend scan_flops $flop
}

puts "scan: [llength $scan_flops] flops swapped to SDFHx1, $kept synchronizer stages kept"

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------

# Flops are walked in a serpentine over bands of 20 rows, north through the
# western half of the flops and back south through the eastern half. Chain k
# takes every n-th flop of the walk from the k-th, so every chain begins and
# ends near the south edge, where the top's scan pins are, and neighbours in
# a chain are still neighbours on the die.
set band_height [expr {20 * 0.27 * [$block getDbUnitsPerMicron]}]
set columns [lsort -integer [lmap flop $scan_flops {lindex [$flop getLocation] 0}]]
set split_x [lindex $columns [expr {[llength $columns] / 2}]]

set keyed {}
foreach flop $scan_flops {
  lassign [$flop getLocation] x y
  set band [expr {int($y / $band_height)}]
  if {$x < $split_x} {
    lappend keyed [list 0 $band [expr {$band % 2 ? -$x : $x}] $flop]
  } else {
    lappend keyed [list 1 [expr {-$band}] [expr {$band % 2 ? $x : -$x}] $flop]
  }
}
set walk {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  lappend walk [lindex $entry 3]
}

set chains [lrepeat $scan_chain_count {}]
set index 0
foreach flop $walk {
  lset chains [expr {$index % $scan_chain_count}] end+1 $flop
  incr index
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

set flop_count [llength $walk]
set report [open $level_dir/reports/scan_chains.txt w]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set port_index [expr {$scan_first_port + $chain}]

  set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low, through a port buffer or straight from a tie
  # cell. A buffer is kept and moved onto the chain, a tie cell goes.
  set port [$block findBTerm "scan_out\[$port_index\]"]
  set port_net [$port getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  } else {
    set tie_net $port_net
    $port disconnect
    $port connect $previous
  }
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  incr loads [llength [$tie_net getBTerms]]
  if {$loads == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $chain scan_in\[$port_index\] -> scan_out\[$port_index\] length [llength $members]"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
}
close $report

puts "scan: $scan_chain_count chains stitched over $flop_count flops"
