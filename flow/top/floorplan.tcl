# =============================================================================
# floorplan.tcl   L-shaped floorplan, partitions, memories and pins
# =============================================================================

source [file dirname [info script]]/setup.tcl

read_verilog $top_dir/1_synth.v
link_design fme_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Every size below follows from the partition's abstract, so a new outline at
# RTL freeze moves the whole floorplan with it.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

lassign [master_size fme_refine]      part_w part_h
lassign [master_size fakeram_256x64]  ctu_w ctu_h
lassign [master_size fakeram_256x128] cost_w cost_h

# Macro corners sit on 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so the macros' M4 pins land on the top's tracks.
set x_step   0.432
set y_step   2.160
set margin   2.160
set corridor 4.320

# Channels are the largest gap under 12 um that keeps the next partition on grid.
set part_pitch [snap_down [expr {$part_h + 12.0}] $y_step]
set channel    [expr {$part_pitch - $part_h}]

# West leg: partition, then the hub strip with the CTU buffer against the notch
set hub_w   [snap [expr {$corridor + $ctu_w + 28.0}] $x_step]
set west_w  [snap [expr {$margin + $part_w + $hub_w}] $x_step]

# South leg: ranking column between the two cost buffers
set gap_w   [snap [expr {2 * $cost_w + 30.0}] $x_step]
set die_w   [snap [expr {$west_w + $gap_w + $part_w + $margin}] $x_step]
set south_h [snap [expr {$margin + max($part_h, $cost_h + 20.0) + $corridor}] $y_step]
set die_h   [snap [expr {2 * $margin + 2 * $part_pitch + $part_h}] $y_step]

set notch_w    [expr {$die_w - $west_w}]
set notch_h    [expr {$die_h - $south_h}]
set box_area   [expr {$die_w * $die_h}]
set notch_area [expr {$notch_w * $notch_h}]
set l_area     [expr {$box_area - $notch_area}]

set report [open $top_dir/reports/floorplan.txt w]
puts $report "fme_top floorplan derivation (um)"
puts $report ""
puts $report [format "%-34s %8.3f x %8.3f" "partition abstract" $part_w $part_h]
puts $report [format "%-34s %8.3f" "channel between partitions" $channel]
puts $report [format "%-34s %8.3f" "die to core margin" $margin]
puts $report [format "%-34s %8.3f = corridor %.2f + CTU buffer %.2f + logic 28" "hub strip width" $hub_w $corridor $ctu_w]
puts $report [format "%-34s %8.3f = margin + partition + hub" "west leg width" $west_w]
puts $report [format "%-34s %8.3f = 2 cost buffers %.2f + ranking 30" "south leg gap" $gap_w $cost_w]
puts $report [format "%-34s %8.3f = west leg + gap + partition + margin" "bounding width" $die_w]
puts $report [format "%-34s %8.3f = 2 margins + 3 partitions + 2 channels" "bounding height" $die_h]
puts $report [format "%-34s %8.3f" "partition pitch in the west leg" $part_pitch]
puts $report [format "%-34s %8.3f = margin + partition + corridor" "south leg height" $south_h]
puts $report [format "%-34s %8.3f x %8.3f" "notch" $notch_w $notch_h]
puts $report [format "%-34s %10.1f um2" "bounding rectangle" $box_area]
puts $report [format "%-34s %10.1f um2 (%.1f%%)" "notch" $notch_area [expr {100.0 * $notch_area / $box_area}]]
puts $report [format "%-34s %10.1f um2" "L outline" $l_area]
close $report

# The die is the L itself, so rows, pins and the grid follow the notch's edges.
set die_polygon [list 0 0 $die_w 0 $die_w $south_h $west_w $south_h $west_w $die_h 0 $die_h]
set core_w [expr {$die_w - $margin}]
set core_h [expr {$die_h - $margin}]
set core_polygon [list $margin $margin $core_w $margin $core_w [expr {$south_h - $margin}] \
  [expr {$west_w - $margin}] [expr {$south_h - $margin}] [expr {$west_w - $margin}] $core_h $margin $core_h]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Notch blockage
# -----------------------------------------------------------------------------

# The integer search owns the notch, so nothing of the top may be placed or
# routed there on any layer, supply straps included.
set notch [list [expr {round($west_w * $dbu)}] [expr {round($south_h * $dbu)}] \
  [expr {round($die_w * $dbu)}] [expr {round($die_h * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$notch
}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# The hub writes each current block to a pair at once, transposed for (2, 3).
# That pair takes the upper west leg and the plain pair (0, 1) the places around
# the inner corner, so the bus that each pair has in common runs one way.
# Instances 2 and 1 take the far places, at the top of the west leg and at the
# east end of the south leg.
set west_x $margin
set places [list \
  u_refine_2 $west_x [expr {$margin + 2 * $part_pitch}]         R0 \
  u_refine_3 $west_x [expr {$margin + $part_pitch}]             R0 \
  u_refine_0 $west_x $margin                                     R0 \
  u_refine_1 [snap_down [expr {$die_w - $margin - $part_w}] $x_step] $margin MY]

foreach {name x y orient} $places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# The macros' pins are all on their west edge (M4). The CTU buffer stands
# against the notch in R0, pins toward the hub logic. The cost buffers face each
# other across the ranking column, one mirrored, with a corridor to the notch
# above them for the cost pins. Both stand one corridor west of centre, so that
# rows remain between the east one and u_refine_1's pins for the cells that
# drive them. At one corridor that channel held no row.
set ctu_x  [snap_down [expr {$west_w - $corridor - $ctu_w}] $x_step]
set ctu_y  [snap [expr {$south_h + ($notch_h - 2 * $ctu_h - $corridor) / 2}] $y_step]
set ctu_y2 [snap [expr {$ctu_y + $ctu_h + $corridor}] $y_step]
set cost_y [snap_down [expr {$south_h - $corridor - $cost_h}] $y_step]
set gap_x0 $west_w
set gap_x1 [snap_down [expr {$die_w - $margin - $part_w}] $x_step]

set ctu_rams  [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}}]]
set cost_rams [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}}]]
if {[llength $ctu_rams] != 2 || [llength $cost_rams] != 2} {
  error "expected two fakeram_256x64 and two fakeram_256x128, found $ctu_rams and $cost_rams"
}

place_macro -macro_name [lindex $ctu_rams 0] -location [list $ctu_x $ctu_y2] -orientation R0
place_macro -macro_name [lindex $ctu_rams 1] -location [list $ctu_x $ctu_y] -orientation R0
place_macro -macro_name [lindex $cost_rams 0] -location [list [snap $gap_x0 $x_step] $cost_y] -orientation MY
place_macro -macro_name [lindex $cost_rams 1] -location [list [snap_down [expr {$gap_x1 - 2 * $corridor - $cost_w}] $x_step] $cost_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Pins are set one by one on track, because the pin placer knows no edge of a
# polygonal die but those of its bounding box. Vertical edges take M4, the
# horizontal ones M5, and every pin lies just inside the die.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_full_name $object}]] {
      if {$port ni $names} { lappend names $port }
    }
  }
  return $names
}

proc place_edge_pins {names side edge from to} {
  set count [llength $names]
  if {$count == 0} { return }
  set pitch [expr {($to - $from) / $count}]
  if {$pitch < 0.096} {
    error "[llength $names] pins do not fit on the $side edge between $from and $to"
  }
  set depth 0.240
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $side {
      west        { set layer M4; set location [list [expr {$edge + $depth / 2}] [expr {floor($along / 0.048) * 0.048 + 0.012}]] }
      notch_west  { set layer M4; set location [list [expr {$edge - $depth / 2}] [expr {floor($along / 0.048) * 0.048 + 0.012}]] }
      south       { set layer M5; set location [list [expr {floor($along / 0.048) * 0.048 + 0.012}] [expr {$edge + $depth / 2}]] }
      north       { set layer M5; set location [list [expr {floor($along / 0.048) * 0.048 + 0.012}] [expr {$edge - $depth / 2}]] }
      notch_south { set layer M5; set location [list [expr {floor($along / 0.048) * 0.048 + 0.012}] [expr {$edge - $depth / 2}]] }
    }
    set size [expr {$layer eq "M4" ? [list $depth 0.024] : [list 0.024 $depth]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# Pixel link, start vectors and core reset beside the hub. The clock enters
# there too, at the middle of the L, so its branches to both legs are alike.
set hub_pins [port_names {clk rst_n pix_* sv_*}]
set hub_mid  [expr {($ctu_y + $ctu_h + $ctu_y2) / 2}]
place_edge_pins $hub_pins notch_west $west_w [expr {$hub_mid - 40.0}] [expr {$hub_mid + 40.0}]

# Cost link between the inner corner and the fourth partition
place_edge_pins [port_names {cost_*}] notch_south $south_h [expr {$gap_x0 + 4.0}] [expr {$gap_x1 - 4.0}]

# Result and neighbour motion under decision
place_edge_pins [port_names {res_* nbr_*}] south 0 [expr {$gap_x0 + 2.0}] [expr {$gap_x1 - 2.0}]

# Scan of the partition at the top of the west leg on the north edge above
# the hub strip, because its chains would otherwise run the whole leg down to
# the south edge. Its chains are scan_in and scan_out 4i to 4i+3 for u_refine_i.
set top_partition [lindex $places 0]
set top_index     [string range $top_partition end end]
set north_scan {}
for {set bit [expr {4 * $top_index}]} {$bit < 4 * $top_index + 4} {incr bit} {
  lappend north_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set north_scan [port_names $north_scan]
place_edge_pins $north_scan north $die_h [expr {$margin + $part_w + 2.0}] [expr {$west_w - 2.0}]

# Scan of the partition in the middle of the west leg on the notch's west edge
# at its south end, level with that partition's scan pins at the south end of
# its east edge, about 50 um away across the hub strip. From the south edge its
# chains ran about 160 um up the hub strip past the lower partition, and the
# path from scan_in to the first flop of a chain missed flat setup by 16.5 ps
# in func at SS (release 1.1).
set middle_partition [lindex $places 4]
set middle_index     [string range $middle_partition end end]
set middle_scan {}
for {set bit [expr {4 * $middle_index}]} {$bit < 4 * $middle_index + 4} {incr bit} {
  lappend middle_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set middle_scan [port_names $middle_scan]
place_edge_pins $middle_scan notch_west $west_w [expr {$south_h + 4.0}] [expr {$south_h + 14.0}]

# Other scan pins below the hub, where the other partitions' chains meet
set south_scan [lmap name [port_names {scan_*}] {expr {$name in $north_scan || $name in $middle_scan ? [continue] : $name}}]
place_edge_pins $south_scan south 0 [expr {$margin + $part_w + 2.0}] [expr {$west_w - 2.0}]

# Registers on the west edge, in the two channels of the west leg
set axi_pins [port_names {s_axi_* axi_phase axi_rst_n}]
set half [expr {([llength $axi_pins] + 1) / 2}]
set lower [expr {$margin + $part_h}]
set upper [expr {$margin + 2 * $part_h + $channel}]
place_edge_pins [lrange $axi_pins 0 [expr {$half - 1}]] west 0 [expr {$lower + 0.5}] [expr {$lower + $channel - 0.5}]
place_edge_pins [lrange $axi_pins $half end] west 0 [expr {$upper + 0.5}] [expr {$upper + $channel - 0.5}]

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# -----------------------------------------------------------------------------
# Taps and checks
# -----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

read_constraints constraints/fme_top.func.sdc
check_macros
check_notch

write_db $top_dir/2_floorplan.odb
