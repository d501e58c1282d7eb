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

# M5 to M7 also carry signals, so their straps are sparse: about 7% of
# the M6 and 6% of the M7 tracks. M8 and M9 carry nothing but supply. Their
# VDD straps are centred under the VDD bumps (25 um plus multiples of 50 um
# from the die origin in x and y), and the VSS straps lie 5 um on, which puts
# them under the VSS bumps 25 um away.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8  -offset 1.512
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8  -offset 2.016
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6  -offset 3.024
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.400 -pitch 10.0  -offset 7.84
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 3.400 -pitch 10.0  -offset 7.84

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules of the kit's deck, so those cuts get a wider pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions and memories
# -----------------------------------------------------------------------------

# The partitions' supply pins are their M5 straps, reached by the top's M6.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fme_refine -halo {0 0 0 0} \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

# The SRAMs' supply pins are M4 bars, reached by the top's M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------

# The SoC's bumps stand on a 50 um pitch per rail, VSS offset by half a pitch
# in both directions. Each bump feeds the M9 straps of its own net that cross
# its 16 um footprint: the strap under the pad becomes a supply pin, and the
# points 4 um apart along it are the sign-off's feed points.
set bump_pitch 50.0
set pad_size   16.0
set point_step [expr {round(4.0 * $dbu)}]
set core       [$block getCoreArea]
set notch      [[lindex [$block getBlockages] 0] getBBox]
set sources    [open $top_dir/reports/power_sources.txt w]
puts $sources "# net layer x_um y_um"

set m9 [[ord::get_db_tech] findLayer M9]
set counts {}
foreach {net_name offset kind} {VDD 25.0 POWER VSS 50.0 GROUND} {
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

  set points 0
  for {set x $offset} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      set xu [expr {round($x * $dbu)}]
      set yu [expr {round($y * $dbu)}]
      if {$xu >= [$notch xMin] && $yu >= [$notch yMin]} continue
      set half [expr {round($pad_size / 2 * $dbu)}]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set x0 [expr {max($sx0, $xu - $half)}]
        set x1 [expr {min($sx1, $xu + $half)}]
        set y0 [expr {max($sy0, $yu - $half)}]
        set y1 [expr {min($sy1, $yu + $half)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        set px [expr {($sx0 + $sx1) / 2}]
        for {set py [expr {$y0 + $point_step / 2}]} {$py < $y1} {incr py $point_step} {
          puts $sources [format "%s M9 %.3f %.3f" $net_name [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
          incr points
        }
      }
    }
  }
  if {$points == 0} {
    error "no feed point found on the $net_name M9 straps"
  }
  lappend counts $net_name $points
}
close $sources
puts "feed points: $counts"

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
