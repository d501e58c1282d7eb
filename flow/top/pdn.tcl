# =============================================================================
# pdn.tcl   Power grid of fme_top up to M9
# =============================================================================

read_db $::env(LEVEL_DIR)/2_floorplan.odb
source [file dirname [info script]]/setup.tcl
read_constraints constraints/fme_top.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Outside the partitions M5 to M7 also carry signals, so their straps are
# sparse: about 6.5% of the M6 tracks and as much of M7. M7 stands at the M6
# pitch so that no point of an M6 strap is more than 5.4 um from a via up.
# M8 and M9 carry nothing but supply. At a 5.6 um pitch every 16 um bump pad
# covers two or three M9 straps of its net, and the first VDD strap is centred
# under the first column of VDD bumps (x = 25 um). The 1.2 um spacing clears
# the kit's 1.0 um rule for wide parallel metal.
# M5 stands at half the M6 pitch: at 10.8 um, a third of the drop at the
# hub's dense register blocks was in the cell rails between two M5 straps.
define_pdn_grid -name top -voltage_domains CORE -starts_with GROUND

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 1.512
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.016
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 3.024
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.200 -pitch 5.6  -offset 3.24
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.200 -pitch 5.6  -offset 3.24

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules of the kit's deck, so those cuts get a wider pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# No signal crosses a partition, so M6 and M7 over it are a dense grid of
# their own. Every 0.12 um M5 pin strap is then at most 1.08 um from a via up.
# The top's analysis loads a hardened block at the middle of each supply pin,
# so the M6 pair is placed with its 72 nm gap on that line. The line is taken
# from the abstract and holds for R0 and MY. Offsets count from the
# instance's lower left corner.
set part_pitch  2.16
set part_width  0.544
set part_space  0.072
set pin_low     {}
set pin_high    {}
foreach mterm [[[ord::get_db] findMaster fme_refine] getMTerms] {
  if {[$mterm getSigType] ne "POWER"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_low  [$box yMin]
      lappend pin_high [$box yMax]
    }
  }
}
set pin_middle [expr {([tcl::mathfunc::min {*}$pin_low] + [tcl::mathfunc::max {*}$pin_high]) / 2.0 / $dbu}]
set m6_offset  [expr {fmod($pin_middle - ($part_width + $part_space) / 2.0, $part_pitch)}]
puts [format "partition pin middle %.3f um, M6 offset %.3f um" $pin_middle $m6_offset]

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fme_refine -halo {0 0 0 0} \
  -grid_over_boundary -starts_with GROUND
add_pdn_stripe -grid partitions -layer M6 -width $part_width -spacing $part_space -pitch $part_pitch \
  -offset $m6_offset
add_pdn_stripe -grid partitions -layer M7 -width $part_width -spacing $part_space -pitch $part_pitch \
  -offset 1.08
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars across the macro, and the core's M5
# pitch leaves one strap of each net over a CTU buffer macro, so each macro
# gets its own M5 to M7. The eight M5 pairs are centred on the macro, 0.64 um
# in from either edge, to keep clear of the M4 signal pins on its west edge
# (east on the mirrored cost buffer).
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {0 0 0 0} -grid_over_boundary -starts_with GROUND
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.704
add_pdn_stripe -grid memories -layer M6 -width 0.544 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

pdngen

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------

# The SoC's bumps stand on a 50 um pitch per rail from the die origin, VDD at
# 25 um plus multiples of 50 um and VSS at multiples of 50 um. A bump feeds
# every M9 strap of its net whose centre line crosses its 16 um pad, also
# where the pad only partly lands on the die (at the die edge and on the
# notch's west edge). The strap under the pad becomes a supply pin, and
# points about 4 um apart along it are the sign-off's feed points.
set bump_pitch 50.0
set pad_size   16.0
set pad_half   [expr {round($pad_size / 2 * $dbu)}]
set step       4.0
set die        [$block getDieArea]
set m9         [[ord::get_db_tech] findLayer M9]
set sources    [open $top_dir/reports/power_sources.txt w]
puts $sources "# net layer x_um y_um"

set counts {}
foreach {net_name first kind} {VDD 25.0 POWER VSS 0.0 GROUND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $kind
  $bterm setIoType INOUT

  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  set bumps  0
  set points 0
  for {set x $first} {$x - $pad_size / 2 < [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y - $pad_size / 2 < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      set bump_x [expr {round($x * $dbu)}]
      set bump_y [expr {round($y * $dbu)}]
      set fed 0
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set centre [expr {($sx0 + $sx1) / 2}]
        if {abs($centre - $bump_x) > $pad_half} continue
        set y0 [expr {max($sy0, $bump_y - $pad_half)}]
        set y1 [expr {min($sy1, $bump_y + $pad_half)}]
        if {$y0 >= $y1} continue

        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [expr {max($sx0, $bump_x - $pad_half)}] $y0 \
          [expr {min($sx1, $bump_x + $pad_half)}] $y1
        $bpin setPlacementStatus FIRM

        set length [expr {($y1 - $y0) / double($dbu)}]
        set count  [expr {max(1, round($length / $step))}]
        for {set index 0} {$index < $count} {incr index} {
          set point_y [expr {$y0 / double($dbu) + ($index + 0.5) * $length / $count}]
          puts $sources [format "%s M9 %.3f %.3f" $net_name [expr {$centre / double($dbu)}] $point_y]
          incr points
        }
        set fed 1
      }
      incr bumps $fed
    }
  }
  if {$points == 0} {
    error "no feed point found on the $net_name M9 straps"
  }
  lappend counts "$net_name $bumps bumps $points points"
}
close $sources
puts "feed points: [join $counts {, }]"

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops power analysis, so they
# take the extraction rules' values first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_supplies
check_macros
check_notch

write_db $top_dir/3_pdn.odb
