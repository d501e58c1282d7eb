# =============================================================================
# floorplan.tcl   Outline, macros, taps and pins of fme_refine
# =============================================================================

set level_dir $::env(LEVEL_DIR)

source flow/common/setup.tcl
source flow/common/checks.tcl

read_verilog $level_dir/1_synth.v
link_design fme_refine
read_constraints constraints/fme_refine.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set target_utilization 0.52
set site_width   0.054
set row_height   0.270
set tap_area     [expr {0.108 * 0.270}]
set tap_distance 25.0

# Macro pins sit on a 0.144 um pitch from an offset of 0.060 um, so a macro
# origin on a multiple of 2.16 um puts them on M4 tracks and on a row edge.
set macro_grid 2.16

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area $area
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_count [llength $macros]
set macro_total [expr {$macro_count * $macro_area}]

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# The core is as tall as a column of three macros with a halo between
# them, or square if that is taller. The width then gives the utilization,
# with taps counted at one a row every tap distance plus two end caps.
set halo 2.16
set stack_height [expr {3 * $macro_height + 2 * $halo}]
set core_height [expr {ceil(max($stack_height, sqrt(($cell_area + $macro_total) / $target_utilization)) / $macro_grid) * $macro_grid}]
set rows [expr {round($core_height / $row_height)}]

set core_width 10.0
for {set pass 0} {$pass < 4} {incr pass} {
  set tap_count [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
  set used [expr {$cell_area + $macro_total + $tap_count * $tap_area}]
  set core_width [expr {$used / $target_utilization / $core_height}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Die margin of one macro grid step, so that rows and macro pins share tracks
set margin $macro_grid
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Window banks and current banks are told apart by their wrapper instance
# names. The fourth window bank joins the east column above the current banks,
# beside the alignment stage, and the current banks sit beside the subtractor.
set window_banks {}
set current_banks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  if {[regexp -nocase {win} [$inst getName]]} {
    lappend window_banks $inst
  } elseif {[regexp -nocase {cur} [$inst getName]]} {
    lappend current_banks $inst
  }
}
if {[llength $window_banks] != 4 || [llength $current_banks] != 2 || $macro_count != 6} {
  error "expected 4 window and 2 current fakeregfile_128x64, found [llength $window_banks] and [llength $current_banks] of $macro_count macros"
}

# The east column is inset by a strip for the port registers. Each port takes
# a flop and a buffer (about 0.4 um2), packed to 30% over the strip's height.
set port_count [llength [$block getBTerms]]
set strip_width [expr {max(4.32, ceil($port_count * 0.4 / 0.3 / $core_height / $macro_grid) * $macro_grid)}]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set west_x $core_x0
set east_x [expr {floor(($core_x1 - $strip_width - $macro_width - $margin) / $macro_grid) * $macro_grid + $margin}]
set slot_pitch [expr {floor(($core_height - $macro_height) / 2 / $macro_grid) * $macro_grid}]

set west_column [lrange $window_banks 0 2]
set east_column [list [lindex $window_banks 3] [lindex $current_banks 0] [lindex $current_banks 1]]

# West column mirrored so that its pins, on the macro's west edge, face east
foreach inst $west_column slot {2 1 0} {
  place_macro -macro_name [$inst getName] -orientation MY \
    -location [list $west_x [expr {$core_y0 + $slot * $slot_pitch}]]
}
foreach inst $east_column slot {2 1 0} {
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list $east_x [expr {$core_y0 + $slot * $slot_pitch}]]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

check_macros

# -----------------------------------------------------------------------------
# Rows, taps and keep-outs
# -----------------------------------------------------------------------------

# The halo also cuts the rows, so no cell or tap lands next to a macro edge.
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every signal pin is on the east edge, from north to south in the order of
# the data flow: pixel writes (window banks and alignment in the north),
# clock and reset at mid height, jobs and results (search control), buffer
# status, and the scan ports last. Each group gets a stretch of edge in
# proportion to its width and its pins are spread over it in bit order, on
# M4 tracks. The placer is not asked, because before placement it would pack
# every group at the end nearest the unplaced cells.
set pin_groups [list \
  {wr_valid wr_kind wr_first wr_buf wr_data*} \
  {clk rst_n} \
  {job_valid job_last job_data*} \
  {out_valid out_data*} \
  {buf_free buf_busy scan_en scan_in* scan_out*}]

set pin_total [llength [$block getBTerms]]
set track_pitch 0.048
set track_offset 0.012
set edge_x $die_width
set top [expr {$die_height - $margin}]
set usable [expr {$die_height - 2 * $margin}]

foreach patterns $pin_groups {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
    lappend names {*}[lsort -dictionary $group]
  }
  set length [expr {$usable * [llength $names] / double($pin_total)}]
  set pitch [expr {max(2, floor($length / [llength $names] / $track_pitch)) * $track_pitch}]
  set y [expr {floor(($top - $pitch / 2 - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $edge_x $y] -pin_size {0.192 0.024} \
      -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  set top [expr {$top - $length}]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr tap_count
  }
}
set tap_total [expr {$tap_count * $tap_area}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $tap_total + $macro_total) / $core_area}]

set handle [open $level_dir/reports/floorplan.txt w]
puts $handle "fme_refine outline, derived from the synthesized netlist"
puts $handle ""
puts $handle [format "  %-34s %10.1f um2" "standard cells" $cell_area]
puts $handle [format "  %-34s %10.1f um2  (%d x %.1f)" "macros" $macro_total $macro_count $macro_area]
puts $handle [format "  %-34s %10.1f um2  (%d cells)" "taps and end caps" $tap_total $tap_count]
puts $handle [format "  %-34s %10.3f" "target utilization" $target_utilization]
puts $handle [format "  %-34s %10.2f um" "macro column with halos" $stack_height]
puts $handle [format "  %-34s %10.2f um  (%d rows)" "core height" $core_height $rows]
puts $handle [format "  %-34s %10.2f um" "core width" $core_width]
puts $handle [format "  %-34s %10.1f um2" "core area" $core_area]
puts $handle [format "  %-34s %10.2f x %.2f um" "die" $die_width $die_height]
puts $handle [format "  %-34s %10.2f um" "port register strip" $strip_width]
puts $handle [format "  %-34s %10.3f" "utilization at floorplan" $utilization]
close $handle

set handle [open $level_dir/2_floorplan.outline w]
puts $handle [list utilization $utilization cell_area $cell_area tap_area $tap_total \
  macro_area $macro_total core_area $core_area halo $halo strip_width $strip_width]
close $handle

puts [exec cat $level_dir/reports/floorplan.txt]

write_db $level_dir/2_floorplan.odb
