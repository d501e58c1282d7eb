# =============================================================================
# place_mirror.tcl   Mirroring, checks and reports of fme_top's placement
# =============================================================================

# optimize_mirroring visits nets of equal bounding box in the order of their
# memory addresses, so in place.tcl's session its result followed what the
# repair had allocated with several threads, and the top's placement did not
# repeat (record "Top placement: repeats at 8 threads"). Run first after
# read_db, in a new session, it gives the same orientations every time.
read_db $::env(LEVEL_DIR)/5_place_legal.odb
optimize_mirroring

source [file dirname [info script]]/setup.tcl
read_constraints constraints/fme_top.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M2-M7

check_placement -verbose
check_macros
check_notch

global_connect
check_supplies
check_constraints

# -----------------------------------------------------------------------------
# Timing at SS
# -----------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_summary 5_place

# Bus paths into and out of each partition, worst first, scan left out
foreach part [get_cells -filter "ref_name == fme_refine" *] {
  set name [get_full_name $part]
  set inputs  {}
  set outputs {}
  foreach pin [get_pins -of_objects $part] {
    set port [get_property $pin lib_pin_name]
    if {[string match scan_* $port] || $port eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  report_checks -corner SS -path_delay max -to $inputs -group_path_count 3 -endpoint_path_count 1 \
    -digits 1 > $top_dir/reports/5_place_to_$name.txt
  report_checks -corner SS -path_delay max -through $outputs -group_path_count 3 -endpoint_path_count 1 \
    -digits 1 > $top_dir/reports/5_place_from_$name.txt
}

# -----------------------------------------------------------------------------
# Floorplan record for the floorplan check
# -----------------------------------------------------------------------------

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc box_json {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc json_name {name} {
  return [string map {\\ \\\\ \" \\\"} $name]
}

proc box_area {box} {
  return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
}

proc polygon_json {polygon} {
  set corners [$polygon getPoints]
  set points {}
  for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend points [format "\[%s, %s\]" [um [$point x]] [um [$point y]]]
  }
  return "\[[join $points {, }]\]"
}

set die     [$block getDieArea]
set notch   [[lindex [$block getBlockages] 0] getBBox]
set l_area  [expr {[box_area $die] - [box_area $notch]}]

# Layers that carry an obstruction over the whole notch
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin] &&
      [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
    lappend blocked_layers "\"[[$box getTechLayer] getName]\""
  }
}

# Core area of the L, less the macros, against the top's own cells
set core_corners [[$block getCoreAreaPolygon] getPoints]
set core_area 0.0
for {set index 0} {$index < [$core_corners size]} {incr index} {
  set this [$core_corners get $index]
  set next [$core_corners get [expr {($index + 1) % [$core_corners size]}]]
  set core_area [expr {$core_area + ([$this x] * double([$next y]) - [$next x] * double([$this y])) / 2.0}]
}
set core_area [expr {abs($core_area)}]
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Pin edge of each macro, from where its signal pins actually are
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set distances [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

# Edge of each port's pin on the L
proc port_side {bterm} {
  global die notch
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {abs([$box xMax] - [$notch xMin]) <= 1 && [$box yMin] >= [$notch yMin]} { return notch_west }
  if {abs([$box yMax] - [$notch yMin]) <= 1 && [$box xMin] >= [$notch xMin]} { return notch_south }
  return inside
}

set groups {pix_ sv_ cost_ res_ nbr_ s_axi_ axi_phase scan_ clk rst_n axi_rst_n}
set pin_sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach group $groups {
    if {[string match $group* $name]} {
      dict update pin_sides $group sides { dict incr sides [port_side $bterm] }
      break
    }
  }
}

# Chains as the scan stitch wrote them
set chain_lengths {}
set chains [open $top_dir/reports/scan_chains.txt]
foreach line [split [read $chains] \n] {
  if {[regexp {^chain\s.*\slength\s+(\d+)} $line -> length]} {
    lappend chain_lengths $length
  }
}
close $chains

set supply_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
        if {"\"$layer\"" ni $supply_layers} { lappend supply_layers "\"$layer\"" }
      }
    }
  }
}

set tech [ord::get_db_tech]
set signal_layers {}
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
  lappend signal_layers "\"[[$tech findRoutingLayer $level] getName]\""
}

set json [open $top_dir/reports/floorplan.json w]
puts $json "{"
puts $json "  \"level\": \"fme_top\","
puts $json "  \"die\": {\"box\": [box_json $die], \"polygon\": [polygon_json [$block getDieAreaPolygon]]},"
puts $json "  \"core\": {\"box\": [box_json [$block getCoreArea]], \"area_um2\": [format %.1f [expr {$core_area / $dbu / $dbu}]]},"
puts $json "  \"notch\": {\"box\": [box_json $notch], \"placement_blocked\": [expr {[llength [$block getBlockages]] ? "true" : "false"}], \"blocked_layers\": \[[join [lsort -unique $blocked_layers] {, }]\]},"
puts $json "  \"area\": {"
puts $json "    \"bounding_um2\": [format %.1f [expr {[box_area $die] / $dbu / $dbu}]],"
puts $json "    \"notch_um2\": [format %.1f [expr {[box_area $notch] / $dbu / $dbu}]],"
puts $json "    \"l_um2\": [format %.1f [expr {$l_area / $dbu / $dbu}]],"
puts $json "    \"cells_um2\": [format %.1f [expr {$cell_area / $dbu / $dbu}]],"
puts $json "    \"macros_um2\": [format %.1f [expr {$macro_area / $dbu / $dbu}]],"
puts $json "    \"utilization\": [format %.4f [expr {$cell_area / ($core_area - $macro_area)}]],"
puts $json "    \"utilization_with_macros\": [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $json "  },"
puts $json "  \"macros\": \["
set entries {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  lappend entries "    {\"name\": \"[json_name [$inst getName]]\", \"master\": \"[[$inst getMaster] getName]\", \"box\": [box_json [$inst getBBox]], \"orientation\": \"[$inst getOrient]\", \"pin_edge\": \"[pin_edge $inst]\", \"halo_um\": 2.0}"
}
puts $json [join $entries ",\n"]
puts $json "  \],"
set entries {}
dict for {group sides} $pin_sides {
  set counts [lmap {side count} $sides {format "\"%s\": %d" $side $count}]
  lappend entries "    \"$group\": {[join $counts {, }]}"
}
puts $json "  \"pins\": {\n[join $entries ",\n"]\n  },"
puts $json "  \"scan\": {\"chains\": [llength $chain_lengths], \"lengths\": \[[join $chain_lengths {, }]\]},"
puts $json "  \"routing\": {\"signal_layers\": \[[join $signal_layers {, }]\], \"supply_layers\": \[[join [lsort $supply_layers] {, }]\]}"
puts $json "}"
close $json

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_def $top_dir/5_place.def
write_db $top_dir/5_place.odb
