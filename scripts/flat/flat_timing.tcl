# =============================================================================
# flat_timing.tcl   Flat timing of fme_top and its four partitions
# =============================================================================

set start_time [clock milliseconds]
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set out_dir    $::env(FLAT_DIR)/${mode}_$corner
set lib_dir    $::env(PLATFORM_DIR)/lib
set instances  {u_refine_0 u_refine_1 u_refine_2 u_refine_3}

file mkdir $out_dir
sta::set_thread_count $::env(THREADS)

proc lap {step} {
  global start_time laps
  set now [expr {([clock milliseconds] - $start_time) / 1000.0}]
  lappend laps $step $now
  puts [format "flat_timing: %-12s %7.1f s" $step $now]
}

proc in_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set inputs [dict create \
  top_netlist    $::env(TOP_NETLIST) \
  top_spef       $::env(TOP_SPEF) \
  refine_netlist $::env(REFINE_NETLIST) \
  refine_spef    $::env(REFINE_SPEF) \
  sdc            constraints/fme_top.$mode.sdc]

set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    lappend liberty_files $lib_dir/asap7sc7p5t_${group}_${vt}_$corner.lib
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  lappend liberty_files $lib_dir/${macro}_$corner.lib
}

set missing {}
foreach file [concat [dict values $inputs] $liberty_files] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts stderr "flat_timing: missing input [join $missing {, }]"
  exit 1
}

# -----------------------------------------------------------------------------
# Libraries, netlists and link
# -----------------------------------------------------------------------------

# The kit's cells carry a few timing groups on output pins (STA-1212).
suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}

# The partition netlist defines fme_refine, which the top instantiates by name.
read_verilog [dict get $inputs refine_netlist]
read_verilog [dict get $inputs top_netlist]
if {[catch {link_design fme_top} message]} {
  puts stderr "flat_timing: link of fme_top failed: $message"
  exit 1
}

# Physical-only cells such as taps have no Liberty and become black boxes
# without pins. A black box with pins is a cell that the link did not resolve.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    set pin_iterator [$cell pin_iterator]
    set has_pins [$pin_iterator has_next]
    $pin_iterator finish
    if {$has_pins} {
      lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
}
if {[llength $black_boxes]} {
  puts stderr "flat_timing: [llength $black_boxes] unresolved cells, first: [lrange $black_boxes 0 4]"
  exit 1
}
foreach instance $instances {
  if {[get_property [get_cells $instance] ref_name] ne "fme_refine" || [[get_cells $instance] is_leaf]} {
    puts stderr "flat_timing: $instance is not linked to the fme_refine netlist"
    exit 1
  }
}
lap link

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

read_spef [dict get $inputs top_spef]
foreach instance $instances {
  read_spef -path $instance [dict get $inputs refine_spef]
}
lap parasitics

# An unused input bit drives no load, so it has no parasitics to annotate and
# is listed apart. Every other driver must be annotated.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt
set handle [open $out_dir/annotation.txt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  puts stderr "flat_timing: report_parasitic_annotation gave no counts"
  exit 1
}
set unused_inputs 0
set unannotated {}
set listing [lindex [regexp -inline {Found \d+ unannotated drivers.\n(.*?)Found \d+ partially} $annotation] 1]
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  set loads 0
  if {$pin ne "NULL"} {
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load]} { incr loads }
    }
    $connected finish
  }
  # A driver with no load carries no timing, so an unused input or an
  # unloaded buffer output needs no parasitics.
  if {$pin ne "NULL" && !$loads} {
    incr unused_inputs
  } else {
    lappend unannotated $name
  }
}
set handle [open $out_dir/annotation_counts.txt w]
puts $handle [format "%-34s %d" "unannotated drivers" $unannotated_count]
puts $handle [format "%-34s %d" "of which drive no load" $unused_inputs]
puts $handle [format "%-34s %d" "partially unannotated drivers" $partial_count]
close $handle
if {[llength $unannotated] || $partial_count} {
  puts stderr "flat_timing: [llength $unannotated] drivers without parasitics and $partial_count partly\
    annotated, first: [lrange $unannotated 0 4] (see $out_dir/annotation.txt)"
  exit 1
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Both levels are routed with their trees, so clocks are propagated. Stand-in
# runs on placed databases set CLOCK_TREE_BUILT to 0 for ideal clocks.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
source flow/common/checks.tcl

# In shift, scan_en is held at 1 and the timer then disables the rising
# CLK to GCLK arc of every ICG, so the gated flops of both levels would lose
# their clock. The gates' test enables are held at 0 instead, which leaves
# each gate's clock arc and delay as they are in shift while the scan flops
# keep scan_en at 1. Any endpoint still unconstrained is counted and fails.
set unconstrained_count 0
if {$mode eq "func"} {
  set code [catch {read_constraints [dict get $inputs sdc]} message]
} else {
  set code [catch {read_sdc [dict get $inputs sdc]} message]
  if {!$code} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
    set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    if {[llength $gate_enables]} {
      set_case_analysis 0 $gate_enables
    }
    puts "flat_timing: [llength $gate_enables] clock-gate test enables held at 0"
  }
  check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained.txt
  set handle [open $out_dir/unconstrained.txt]
  regexp {There are (\d+) unconstrained endpoints} [read $handle] -> unconstrained_count
  close $handle
}
if {$code} {
  puts stderr "flat_timing: $message"
  exit 1
}
set handle [open $out_dir/annotation_counts.txt a]
puts $handle [format "%-34s %d" "unconstrained endpoints" $unconstrained_count]
close $handle

# The top's constraints see the partition as a timing view and so omit the
# partition's own 10% derate on its typical-only register files.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

sta::worst_slack_cmd max
lap timing

# -----------------------------------------------------------------------------
# Clock arrival by level
# -----------------------------------------------------------------------------

# Mean latency of the registers of each level, from the same clock_arrival
# procedures that the constraints use for their port budgets. An ideal clock
# has none.
set latency_sums {}
set latencies [expr {[[sta::find_clock clk] is_propagated] ? [::clock_arrival::latencies] : {}}]
dict for {clock pins} $latencies {
  if {$clock ne "clk"} continue
  dict for {pin corners} $pins {
    set level top
    regexp {^(u_refine_\d)/} [get_full_name $pin] -> level
    dict for {name seconds} $corners {
      dict lappend latency_sums $level $seconds
    }
  }
}
set mean_latency {}
foreach level [concat top $instances] {
  set values [expr {[dict exists $latency_sums $level] ? [dict get $latency_sums $level] : {}}]
  set mean [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
  dict set mean_latency $level [sta::time_sta_ui $mean]
}
set handle [open $out_dir/latency.tsv w]
puts $handle "level\tregisters\tmean_latency_ps"
foreach level [concat top $instances] {
  set count [expr {[dict exists $latency_sums $level] ? [llength [dict get $latency_sums $level]] : 0}]
  puts $handle [format "%s\t%d\t%.1f" $level $count [dict get $mean_latency $level]]
}
close $handle
lap latency

# -----------------------------------------------------------------------------
# Contexts
# -----------------------------------------------------------------------------

# Each context is a set of find_timing_paths filters. Every partition port is
# registered, so no path passes through a partition, and the top context is
# whatever starts and ends in the top's own cells or ports.
proc boundary_pins {instance direction} {
  set found {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] ne $direction} continue
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    lappend found $pin
  }
  return $found
}

set top_cells {}
foreach cell [get_cells *] {
  if {[$cell is_leaf]} { lappend top_cells $cell }
}

set contexts {}
foreach instance $instances {
  set cells [get_cells $instance/*]
  dict set contexts ${instance}_in     [list -through [boundary_pins $instance input]]
  dict set contexts ${instance}_out    [list -through [boundary_pins $instance output]]
  dict set contexts ${instance}_inside [list -from $cells -to $cells]
}
dict set contexts top [list -from [concat $top_cells [all_inputs -no_clocks]] -to [concat $top_cells [all_outputs]]]

# Worst slack, the sum of negative endpoint slacks and the violating endpoint
# count of one context
proc context_slack {filters min_max} {
  set violating [find_timing_paths {*}$filters -path_delay $min_max -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  set worst ""
  foreach path_end $violating {
    set slack [$path_end slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    foreach path_end [find_timing_paths {*}$filters -path_delay $min_max -group_path_count 1] {
      set slack [$path_end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} {
    return [list - - 0]
  }
  return [list [in_ps $worst] [in_ps $total] [llength $violating]]
}

set paths_setup $out_dir/paths_setup.txt
set paths_hold  $out_dir/paths_hold.txt
file delete $paths_setup $paths_hold

set handle [open $out_dir/summary.tsv w]
puts $handle [join {mode corner context setup_wns_ps setup_tns_ps setup_violations hold_wns_ps hold_tns_ps hold_violations} \t]
set setup_all [list [in_ps [sta::worst_slack_cmd max]] [in_ps [sta::total_negative_slack_cmd max]] -]
set hold_all  [list [in_ps [sta::worst_slack_cmd min]] [in_ps [sta::total_negative_slack_cmd min]] -]
puts $handle [join [concat $mode $corner all $setup_all $hold_all] \t]

set untimed {}
dict for {context filters} $contexts {
  set setup [context_slack $filters max]
  set hold  [context_slack $filters min]
  puts $handle [join [concat $mode $corner $context $setup $hold] \t]
  if {[lindex $setup 0] eq "-" || [lindex $hold 0] eq "-"} {
    lappend untimed $context
  }

  foreach {file min_max} [list $paths_setup max $paths_hold min] {
    set report [open $file a]
    puts $report "==== $context ($mode, $corner)"
    close $report
    report_checks {*}$filters -path_delay $min_max -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  }
}
close $handle
lap contexts

# -----------------------------------------------------------------------------
# Partition port budgets
# -----------------------------------------------------------------------------

# The top side of a port runs from the launching register to the partition's
# first cell on an input, and from its last cell to the capturing register on
# an output, both against the mean clock arrival at the partition's registers.
# The wire inside the partition up to that cell is charged to the top.
proc port_groups {mode} {
  set groups {wr input job input rst_n input out output buf output scan_in input scan_out output}
  if {$mode eq "shift"} {
    lappend groups scan_en input
  }
  return $groups
}

proc group_pins {instance group} {
  set found {}
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq $group || [string match ${group}_* $name] || [string match ${group}\\\[* $name]} {
      lappend found $pin
    }
  }
  return $found
}

# Arrival at the boundary point of each endpoint's worst path, and its slack,
# both in ps
proc boundary_points {instance pins direction min_max} {
  set found {}
  foreach path_end [find_timing_paths -through $pins -path_delay $min_max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set inside {}
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      if {[string match $instance/* $name]} {
        lappend inside [list $name [get_property $point arrival]]
      }
    }
    if {![llength $inside]} continue
    set point [expr {$direction eq "input" ? [lindex $inside 0] : [lindex $inside end]}]
    lappend found [list {*}$point [get_property $path_end slack]]
  }
  return $found
}

set handle [open $out_dir/budgets.tsv w]
puts $handle [join {mode corner instance group direction paths top_setup_ps setup_pin top_hold_margin_ps hold_pin} \t]
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
foreach instance $instances {
  set mean [dict get $mean_latency $instance]
  foreach {group direction} [port_groups $mode] {
    set pins [group_pins $instance $group]
    if {![llength $pins]} {
      puts stderr "flat_timing: $instance has no $group pins"
      exit 1
    }

    # Setup: top-side delay, against the top's 600 ps
    set worst_delay ""
    set worst_pin   -
    set setup_points [boundary_points $instance $pins $direction max]
    foreach point $setup_points {
      lassign $point name arrival slack
      if {$direction eq "input"} {
        set delay [expr {$arrival - $mean}]
      } else {
        set delay [expr {$period + $mean - ($arrival + $slack)}]
      }
      if {$worst_delay eq "" || $delay > $worst_delay} {
        set worst_delay $delay
        set worst_pin   $name
      }
    }

    # Hold: margin over the partition's 0 ps minimum
    set worst_margin ""
    set margin_pin   -
    foreach point [boundary_points $instance $pins $direction min] {
      lassign $point name arrival slack
      if {$direction eq "input"} {
        set margin [expr {$arrival - $mean}]
      } else {
        set margin [expr {$mean - ($arrival - $slack)}]
      }
      if {$worst_margin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
        set margin_pin   $name
      }
    }

    set setup_text [expr {$worst_delay eq "" ? "-" : [format %.1f $worst_delay]}]
    set hold_text  [expr {$worst_margin eq "" ? "-" : [format %.1f $worst_margin]}]
    puts $handle [join [list $mode $corner $instance $group $direction [llength $setup_points] \
      $setup_text $worst_pin $hold_text $margin_pin] \t]
  }
}
close $handle
lap budgets

# -----------------------------------------------------------------------------
# Bus segments
# -----------------------------------------------------------------------------

# Stations are found by their kept module path, as in the bus plan.
set station_cells {}
foreach cell [all_registers -cells] {
  if {[regexp {^u_pixel_hub\.g_leg\[(\d)\]\.(u_station_1|u_station_2|u_return)\.} [get_full_name $cell] -> leg station]} {
    dict lappend station_cells "$leg $station" $cell
  }
}

set segment_filters {}
set handle [open $out_dir/buses.tsv w]
puts $handle [join {mode corner leg segment setup_ps hold_ps} \t]
foreach leg {0 1 2 3} {
  foreach station {u_station_1 u_station_2 u_return} {
    if {![dict exists $station_cells "$leg $station"]} {
      puts stderr "flat_timing: no registers of u_pixel_hub.g_leg\[$leg\].$station"
      exit 1
    }
  }
  set near   [dict get $station_cells "$leg u_station_1"]
  set far    [dict get $station_cells "$leg u_station_2"]
  set return [dict get $station_cells "$leg u_return"]
  set cells  [get_cells u_refine_$leg/*]
  set segments [list \
    hub_to_near         [list -to $near] \
    near_to_far         [list -from $near -to $far] \
    far_to_partition    [list -from $far -to $cells] \
    partition_to_return [list -from $cells -to $return] \
    return_to_decision  [list -from $return]]
  foreach {segment filters} $segments {
    dict set segment_filters "$leg $segment" $filters
    set slacks {}
    foreach min_max {max min} {
      set worst ""
      foreach path_end [find_timing_paths {*}$filters -path_delay $min_max -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      lappend slacks [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    }
    puts $handle [join [concat $mode $corner $leg $segment $slacks] \t]
  }
}
close $handle
lap buses

# -----------------------------------------------------------------------------
# Bus segment clocks
# -----------------------------------------------------------------------------

# Clock arrival of each register, midway between early and late, by instance
set register_latency {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set register_latency [get_full_name [$pin instance]] [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}

proc spread {values} {
  if {![llength $values]} { return {- - -} }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [lmap value [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] {format %.1f $value}]
}

# Launch and capture registers of a segment are those of each endpoint's
# worst path, so the sets follow the check (max or min).
proc path_clocks {path_end} {
  global register_latency
  set launch  -
  set capture -
  set start [get_full_name [[get_property $path_end startpoint] instance]]
  if {[dict exists $register_latency $start]} {
    set launch [dict get $register_latency $start]
  }
  set clock_pin [get_property $path_end endpoint_clock_pin]
  if {$clock_pin ne "" && $clock_pin ne "NULL"} {
    set end [get_full_name [$clock_pin instance]]
    if {[dict exists $register_latency $end]} {
      set capture [dict get $register_latency $end]
    }
  }
  return [list $launch $capture]
}

set handle [open $out_dir/bus_clocks.tsv w]
puts $handle [join {mode corner leg segment check endpoints slack_ps launch_ps launch_min_ps launch_max_ps
  capture_ps capture_min_ps capture_max_ps path_launch_ps path_capture_ps startpoint endpoint} \t]
dict for {key filters} $segment_filters {
  lassign $key leg segment
  foreach min_max {max min} {
    set launches {}
    set captures {}
    set worst ""
    set worst_clocks {- -}
    set worst_names {- -}
    set path_ends [find_timing_paths {*}$filters -path_delay $min_max -group_path_count 100000 \
                     -endpoint_path_count 1]
    set counted 0
    foreach path_end $path_ends {
      # Func times the scan inputs as well, but a scan hop is no part of a bus.
      if {[string match */SI [get_full_name [get_property $path_end endpoint]]]} continue
      incr counted
      lassign [path_clocks $path_end] launch capture
      if {$launch ne "-"} { lappend launches $launch }
      if {$capture ne "-"} { lappend captures $capture }
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_clocks [lmap value [list $launch $capture] {expr {$value eq "-" ? "-" : [format %.1f $value]}}]
        set worst_names [list [get_full_name [get_property $path_end startpoint]] \
                              [get_full_name [get_property $path_end endpoint]]]
      }
    }
    set worst_text [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    puts $handle [join [concat $mode $corner $leg $segment $min_max $counted $worst_text \
      [spread $launches] [spread $captures] $worst_clocks $worst_names] \t]
  }
}
close $handle
lap bus_clocks

# -----------------------------------------------------------------------------
# Partition port drive and load
# -----------------------------------------------------------------------------

# Per pin: on an input the top's driving cell and the worst slew at the
# partition's cells behind the pin, on an output the whole load that the
# partition's driver sees. The partition's own load is taken off later from
# its stand-alone session.
set scene [sta::cmd_scene]
set handle [open $out_dir/port_pins.tsv w]
puts $handle [join {mode corner instance pin direction top_cell inner_pin slew_ps load_ff} \t]
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} continue
    set direction [get_property $pin direction]
    set top_cell -
    set inner_pin -
    set slew -
    set load -
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_top_level_port]} {
        set top_cell port
        continue
      }
      if {![$other is_leaf]} continue
      set inside [string match $instance/* [get_full_name $other]]
      if {$direction eq "input"} {
        if {!$inside && [$other is_driver]} {
          set top_cell [get_property [$other instance] ref_name]
        } elseif {$inside && [$other is_load]} {
          set value [get_property $other slew_max]
          if {$slew eq "-" || $value > $slew} {
            set slew $value
            set inner_pin [get_full_name $other]
          }
        }
      } else {
        if {$inside && [$other is_driver]} {
          set inner_pin [get_full_name $other]
          set load [sta::capacitance_sta_ui [[$other net] capacitance $scene max]]
        } elseif {!$inside && [$other is_load] && $top_cell eq "-"} {
          set top_cell [get_property [$other instance] ref_name]
        }
      }
    }
    $connected finish
    set slew [expr {$slew eq "-" ? "-" : [format %.1f $slew]}]
    set load [expr {$load eq "-" ? "-" : [format %.2f $load]}]
    puts $handle [join [list $mode $corner $instance $name $direction $top_cell $inner_pin $slew $load] \t]
  }
}
close $handle
lap port_pins

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

set handle [open $out_dir/runtime.tsv w]
puts $handle "step\telapsed_s"
foreach {step seconds} $laps {
  puts $handle "$step\t$seconds"
}
close $handle

if {[llength $untimed]} {
  puts stderr "flat_timing: contexts without a timed path: $untimed"
  exit 1
}
puts "flat_timing: $mode $corner done, results in $out_dir"
