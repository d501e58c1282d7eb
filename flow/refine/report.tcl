# =============================================================================
# report.tcl   Timing and clock reports of fme_refine sessions
# =============================================================================

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# Slack of the one corner that the session holds, with the worst paths
proc write_timing_summary {stage parasitics} {
  set reports $::env(LEVEL_DIR)/reports
  set corner [lindex $::corners 0]
  set handle [open $reports/${stage}_timing_$corner.txt w]
  puts $handle [format "%-24s %s" stage $stage]
  puts $handle [format "%-24s %s" parasitics $parasitics]
  puts $handle [format "%-24s %.1f" "setup wns $corner (ps)" [sta::worst_slack -max]]
  puts $handle [format "%-24s %.1f" "setup tns $corner (ps)" [sta::total_negative_slack -max]]
  puts $handle [format "%-24s %.1f" "hold wns $corner (ps)" [sta::worst_slack -min]]
  puts $handle [format "%-24s %.1f" "hold tns $corner (ps)" [sta::total_negative_slack -min]]
  puts $handle [format "%-24s %d" "hold endpoints < 10 ps" \
    [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 10]]]
  puts $handle [format "%-24s %d" instances [llength [[ord::get_db_block] getInsts]]]
  puts $handle ""
  close $handle
  set clocks [port_clocks]
  write_port_clocks $reports/${stage}_timing_$corner.txt $clocks
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $reports/${stage}_timing_$corner.txt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 >> $reports/${stage}_timing_$corner.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> $reports/${stage}_timing_$corner.txt
  puts [format "%s %s: setup %.1f ps, hold %.1f ps, input registers %.1f to %.1f ps, mean %.1f ps" \
    $stage $corner [sta::worst_slack -max] [sta::worst_slack -min] \
    [dict get $clocks inputs earliest] [dict get $clocks inputs latest] [dict get $clocks all mean]]
}

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

# Arrival of a clk edge at a pin, in ps; side min is the early, max the late
proc edge_arrival {pin edge side} {
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ clk $mark \\(clock prop\\)" [$path tag]]} {
      set found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

# Registers whose clock pins face the data ports. Clock and scan pins are no
# data ports, and the register files are left out like every macro.
proc port_registers {} {
  set data_inputs  [get_ports {rst_n wr_* job_*}]
  set data_outputs [get_ports {out_* buf_*}]
  set inputs {}
  foreach end [get_fanout -from $data_inputs -flat -endpoints_only] {
    set cell [get_cells -of_objects $end]
    set clock [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {$clock ne ""} { dict set inputs [get_full_name $clock] $clock }
  }
  set outputs {}
  foreach start [get_fanin -to $data_outputs -flat -startpoints_only] {
    if {![string match */CLK [get_full_name $start]]} continue
    dict set outputs [get_full_name $start] $start
  }
  return [list [dict values $inputs] [dict values $outputs]]
}

# Earliest, latest and mean arrival of rising and falling clk at some pins
proc arrival_figures {pins} {
  set figures [dict create count [llength $pins]]
  foreach edge {rise fall} {
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
      set min [edge_arrival $pin $edge min]
      set max [edge_arrival $pin $edge max]
      if {$min eq "" || $max eq ""} continue
      lappend early $min
      lappend late $max
      lappend middle [expr {($min + $max) / 2}]
    }
    if {![llength $middle]} {
      error "clk reaches none of [llength $pins] register clock pins with a $edge edge"
    }
    set suffix [expr {$edge eq "rise" ? "" : "_fall"}]
    dict set figures earliest$suffix [tcl::mathfunc::min {*}$early]
    dict set figures latest$suffix   [tcl::mathfunc::max {*}$late]
    dict set figures mean$suffix     [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  }
  return $figures
}

# Figures of the input, output and all flops of the session's corner
proc port_clocks {} {
  sta::worst_slack -max
  lassign [port_registers] inputs outputs
  set flops [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"]
  return [dict create \
    inputs  [arrival_figures $inputs] \
    outputs [arrival_figures $outputs] \
    ports   [arrival_figures [concat $inputs $outputs]] \
    all     [arrival_figures $flops]]
}

proc write_port_clocks {file clocks} {
  set handle [open $file a]
  puts $handle [format "%-24s %8s %8s %8s %8s" "clk rise arrival (ps)" flops earliest mean latest]
  foreach group {inputs outputs ports all} {
    set figures [dict get $clocks $group]
    puts $handle [format "%-24s %8d %8.1f %8.1f %8.1f" $group [dict get $figures count] \
      [dict get $figures earliest] [dict get $figures mean] [dict get $figures latest]]
  }
  set reference [lindex [at_mean_arrival clk] end]
  puts $handle [format "%-24s %s at %.1f to %.1f ps" "nearest the mean" [get_full_name $reference] \
    [edge_arrival $reference rise min] [edge_arrival $reference rise max]]
  puts $handle ""
  close $handle
}
