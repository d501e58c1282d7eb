# =============================================================================
# floorplan_json.tcl   Floorplan and scan summary for the floorplan check
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level_dir $::env(LEVEL_DIR)

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
proc box_json {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}
proc string_list {items} {
  set quoted {}
  foreach item $items { lappend quoted "\"[string map {\\ {} \" {}} $item]\"" }
  return "\[[join $quoted {, }]\]"
}

set die [$block getDieArea]
set core [$block getCoreArea]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set handle [open $level_dir/2_floorplan.outline r]
set outline [read $handle]
close $handle

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]

# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------

set macro_entries {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pin_count
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set pin_side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
  lappend macro_entries [format {{"name": "%s", "master": "%s", "box": %s, "orientation": "%s", "pins_face": "%s"}} \
    [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [box_json $box] [$inst getOrient] $pin_side]
}

set keep_outs {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [box_json [$blockage getBBox]]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_entries {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set sides {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
      if {[$shape xMax] >= [$die xMax]} { lappend sides east
      } elseif {[$shape xMin] <= [$die xMin]} { lappend sides west
      } elseif {[$shape yMax] >= [$die yMax]} { lappend sides north
      } elseif {[$shape yMin] <= [$die yMin]} { lappend sides south
      } else { lappend sides inside }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}$layers
    continue
  }
  lappend pin_entries [format {{"name": "%s", "sides": %s, "layers": %s}} \
    [$bterm getName] [string_list [lsort -unique $sides]] [string_list [lsort -unique $layers]]]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

set chain_entries {}
if {[file exists $level_dir/reports/scan_chains.txt]} {
  set handle [open $level_dir/reports/scan_chains.txt r]
  set chains {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) .* length (\d+)} $line -> chain length]} {
      dict set chains $chain [list $length {}]
    } elseif {[string trim $line] ne ""} {
      dict set chains $chain [list $length [concat [lindex [dict get $chains $chain] 1] [list [string trim $line]]]]
    }
  }
  close $handle
  dict for {chain entry} $chains {
    lassign $entry length flops
    lappend chain_entries [format {{"index": %d, "length": %d, "first": "%s", "last": "%s"}} \
      $chain $length [string map {\\ {}} [lindex $flops 0]] [string map {\\ {}} [lindex $flops end]]]
  }
}

set synchronizers {}
set handle [open $level_dir/1_synth.sync.txt r]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} continue
  regsub {^[^/]+/} [string trim $line] {} name
  lappend synchronizers $name
}
close $handle

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set wire_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { lappend wire_layers [[$shape getTechLayer] getName] }
    }
  }
}

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------

set handle [open $level_dir/reports/floorplan.json w]
puts $handle "\{"
puts $handle "  \"level\": \"[$block getName]\","
puts $handle "  \"die\": [box_json $die],"
puts $handle "  \"core\": [box_json $core],"
puts $handle "  \"utilization_floorplan\": [format %.4f [dict get $outline utilization]],"
puts $handle "  \"utilization_now\": [format %.4f [expr {$cell_area / $core_area}]],"
puts $handle "  \"halo_um\": [dict get $outline halo],"
puts $handle "  \"macros\": \[\n    [join $macro_entries ",\n    "]\n  \],"
puts $handle "  \"keep_outs\": \[[join $keep_outs {, }]\],"
puts $handle "  \"pins\": \[\n    [join $pin_entries ",\n    "]\n  \],"
puts $handle "  \"supply_pin_layers\": [string_list [lsort -unique $supply_layers]],"
puts $handle "  \"scan_chains\": \[\n    [join $chain_entries ",\n    "]\n  \],"
puts $handle "  \"synchronizers\": [string_list $synchronizers],"
puts $handle "  \"routing_layers\": {\"signal\": [string_list $::routing_layers], \"supply\": [string_list [lsort -unique $wire_layers]]}"
puts $handle "\}"
close $handle
