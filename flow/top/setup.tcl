# =============================================================================
# setup.tcl   Kit, partition views and checks for fme_top stages
# =============================================================================

set top_dir $::env(LEVEL_DIR)
set views   $::env(REFINE_VIEWS)
file mkdir $top_dir/reports $top_dir/logs

set from_netlist [expr {[[ord::get_db] getTech] eq "NULL"}]
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../common/checks.tcl

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

if {$from_netlist} {
  read_lef $views/fme_refine.lef
}
foreach corner $corners {
  read_liberty -corner $corner $views/fme_refine_[string tolower $corner].lib
}

# -----------------------------------------------------------------------------
# Top checks
# -----------------------------------------------------------------------------

# Nothing of the top may stand in the notch, which the integer search owns.
proc check_notch {} {
  set block [ord::get_db_block]
  set notch [[lindex [$block getBlockages] 0] getBBox]
  set faults {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$notch xMin] && [$box xMin] < [$notch xMax] &&
        [$box yMax] > [$notch yMin] && [$box yMin] < [$notch yMax]} {
      lappend faults [$inst getName]
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] instances stand in the notch, first: [lrange $faults 0 9]"
  }
  puts "check_notch: the notch is clear"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Timing of the corners in this session, one file per session
proc write_timing_summary {stage {parasitics "estimated parasitics"}} {
  global top_dir
  set tag [join $::corners _]
  set handle [open $top_dir/reports/${stage}_timing_$tag.txt w]
  puts $handle [format "%-22s %s" stage $stage]
  puts $handle [format "%-22s %s" parasitics $parasitics]
  foreach corner $::corners {
    puts $handle [format "%-22s %.1f" "setup wns $corner (ps)" [sta::worst_slack -max -corner $corner]]
    puts $handle [format "%-22s %.1f" "setup tns $corner (ps)" [sta::total_negative_slack -max -corner $corner]]
    puts $handle [format "%-22s %.1f" "hold wns $corner (ps)" [sta::worst_slack -min -corner $corner]]
    puts $handle [format "%-22s %.1f" "hold tns $corner (ps)" [sta::total_negative_slack -min -corner $corner]]
  }
  puts $handle [format "%-22s %d" instances [llength [[ord::get_db_block] getInsts]]]
  close $handle
  foreach corner $::corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $top_dir/reports/${stage}_setup_paths_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
      -digits 1 > $top_dir/reports/${stage}_hold_paths_$corner.txt
  }
  report_design_area
}

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

# Rising arrival of clk at a pin, in ps, for one corner and side
proc clock_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

# Mean insertion from a partition's clock pin to its port registers, in ps
proc view_port_insertion {corner} {
  global views
  set file $views/fme_refine_insertion.json
  if {![file exists $file]} {
    error "no insertion figures at $file"
  }
  return [exec python3 -c {
import json, sys
print(json.load(open(sys.argv[1]))["corners"][sys.argv[2]]["port_registers"]["mean"])
} $file $corner]
}

# Skew and latency at the top's own registers, and where each partition's
# registers and each SRAM stand against their mean
proc write_clock_summary {stage} {
  global top_dir
  set report $top_dir/reports/${stage}_clock_[join $::corners _].txt
  sta::worst_slack -max
  report_clock_skew -digits 1 > $report
  report_clock_latency -digits 1 >> $report

  set handle [open $report a]
  set means {}
  puts $handle ""
  puts $handle [format "%-34s %8s %8s %8s %8s" "clk arrival (ps)" corner min mean max]
  set flops [get_cells -filter "ref_name != fme_refine && ref_name !~ fakeram_*" \
    [all_registers -clock clk -edge_triggered -cells]]
  set registers [get_pins -of_objects $flops -filter "is_clock"]
  foreach corner $::corners {
    set arrivals {}
    foreach pin $registers {
      set late [clock_arrival $pin $corner max]
      set early [clock_arrival $pin $corner min]
      if {$late ne "" && $early ne ""} { lappend arrivals [expr {($late + $early) / 2}] }
    }
    if {![llength $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $corner $mean
    puts $handle [format "%-34s %8s %8.1f %8.1f %8.1f" "top registers ([llength $arrivals])" $corner \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }

  puts $handle ""
  puts $handle [format "%-34s %8s %8s %8s %8s %8s" "clock pin (ps)" corner pin ports "port regs" "- mean"]
  foreach corner [dict keys $means] {
    set insertion [view_port_insertion $corner]
    foreach part [lsort [lmap cell [get_cells -filter "ref_name == fme_refine" *] {get_full_name $cell}]] {
      set pin [get_pins $part/clk]
      set arrival [expr {([clock_arrival $pin $corner max] + [clock_arrival $pin $corner min]) / 2}]
      set internal [expr {$arrival + $insertion}]
      puts $handle [format "%-34s %8s %8.1f %8.1f %8.1f %8.1f" $part $corner $arrival $insertion $internal \
        [expr {$internal - [dict get $means $corner]}]]
    }
    foreach ram [lsort [lmap cell [get_cells -filter "ref_name =~ fakeram_*" -hierarchical *] {get_full_name $cell}]] {
      set pin [get_pins $ram/clk]
      set arrival [expr {([clock_arrival $pin $corner max] + [clock_arrival $pin $corner min]) / 2}]
      puts $handle [format "%-34s %8s %8.1f %8s %8.1f %8.1f" [string map {.u_macro ""} $ram] $corner $arrival - $arrival \
        [expr {$arrival - [dict get $means $corner]}]]
    }
  }
  close $handle
}

# -----------------------------------------------------------------------------
# Partition clock balance
# -----------------------------------------------------------------------------

# Mean SS arrival at the far and return stations of one leg, the registers
# that talk to the partition's ports
proc station_mean {leg} {
  set arrivals {}
  foreach station {u_station_2 u_return} {
    foreach pin [get_pins -quiet "u_pixel_hub.g_leg?$leg?.$station.*_reg/CLK"] {
      set late  [clock_arrival $pin SS max]
      set early [clock_arrival $pin SS min]
      if {$late ne "" && $early ne ""} { lappend arrivals [expr {($late + $early) / 2}] }
    }
  }
  if {![llength $arrivals]} {
    error "no clocked station register found on leg $leg"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc partition_arrival {part} {
  set pin [get_pins $part/clk]
  return [expr {([clock_arrival $pin SS max] + [clock_arrival $pin SS min]) / 2}]
}

# Delay buffers go 2 um out of the clock pin, one behind the other.
proc delay_partition {part count prefix} {
  set block [ord::get_db_block]
  set cell  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set inst  [$block findInst $part]
  set clock_pin [$inst findITerm clk]
  set box [$clock_pin getBBox]
  set x [expr {[$box xMin] - ([$inst getOrient] eq "MY" ? -2000 : 2000)}]
  set y [$box yMin]
  for {set index 0} {$index < $count} {incr index} {
    set net [$clock_pin getNet]
    set number 1
    while {[$block findInst ${prefix}_${number}_buf] ne "NULL"} { incr number }
    set name ${prefix}_$number
    set buffer [odb::dbInst_create $block $cell ${name}_buf]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
  }
}

# Takes out the delay buffer that drives the clock pin, if it is one
proc undelay_partition {part} {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $part] findITerm clk]
  set output [$clock_pin getNet]
  set driver [$output getFirstOutput]
  if {$driver eq "NULL" || ![string match partdelay* [[$driver getInst] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  if {[llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} {
    return 0
  }
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $clock_pin connect $input
  return 1
}
