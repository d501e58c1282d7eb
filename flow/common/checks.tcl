# =============================================================================
# checks.tcl   Stage checks that stop the flow
# =============================================================================

namespace eval ::checks {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Reads an SDC and fails on any name that matches nothing or any endpoint left
# unconstrained. OpenSTA only warns on a pattern that matches nothing, so its
# warning procedure is wrapped while the file is read.
proc read_constraints {sdc_file} {
  set ::checks::missing {}
  rename ::sta::sta_warn ::checks::sta_warn
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::checks::missing "STA-[format %04d $id] $message"
    }
    ::checks::sta_warn $id $message
  }
  set code [catch {read_sdc $sdc_file} result]
  rename ::sta::sta_warn {}
  rename ::checks::sta_warn ::sta::sta_warn
  if {$code} {
    error "reading $sdc_file failed: $result"
  }
  if {[llength $::checks::missing]} {
    error "$sdc_file names objects that do not exist:\n  [join $::checks::missing "\n  "]"
  }
  check_constraints
}

# Repeated after every netlist change, such as the scan stitch
proc check_constraints {} {
  set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -no_output_delay -loops -generated_clocks]
  if {!$clean} {
    error "check_setup found unconstrained or badly clocked logic"
  }
}


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Every macro must be fixed inside the core, clear of the others, on the row
# grid and with its M4 pins on M4 tracks.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set track_step [lindex [$track_grid getGridPatternY 0] 2]
  set track_origin [lindex [$track_grid getGridPatternY 0] 0]

  set failures {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "$name lies outside the core"
    }
    if {([$box xMin] - $core_x) % $site_width || ([$box yMin] - $core_y) % $row_height} {
      lappend failures "$name at ([$box xMin] [$box yMin]) is off the site and row grid"
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set iterm [$inst findITerm [$mterm getName]]
      set pin_box [$iterm getBBox]
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($centre - $track_origin) % $track_step} {
        lappend failures "$name pin [$mterm getName] is off the M4 tracks"
        break
      }
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }

  if {[llength $failures]} {
    error "illegal macro placement:\n  [join $failures "\n  "]"
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Every supply pin of every instance must be on a net, and each supply net must
# reach every instance through the grid. Before detailed placement the cells
# are off their rows, so only the grid and the fixed instances are traced.
proc check_supplies {{placed 1}} {
  set block [ord::get_db_block]
  set failures {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $failures]} {
    error "[llength $failures] supply pins are unconnected, first:\n  [join [lrange $failures 0 9] "\n  "]"
  }

  foreach net {VDD VSS} {
    set scope [expr {$placed ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$scope -error_file $::env(LEVEL_DIR)/reports/grid_$net.rpt} result]} {
      error "check_power_grid failed on $net: $result"
    }
  }
  puts "check_supplies: every supply pin connected, VDD and VSS grids complete"
}
