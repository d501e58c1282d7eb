# =============================================================================
# clock_balance.tcl   Partition clock balance at several corners, for fme_top
# =============================================================================

# Sourced after setup.tcl by the tree and global-route stages.

# Mean arrival at the far and return stations of one leg at one corner
proc station_mean_at {leg corner} {
  set arrivals {}
  foreach station {u_station_2 u_return} {
    foreach pin [get_pins -quiet "u_pixel_hub.g_leg?$leg?.$station.*_reg/CLK"] {
      set late  [clock_arrival $pin $corner max]
      set early [clock_arrival $pin $corner min]
      if {$late ne "" && $early ne ""} { lappend arrivals [expr {($late + $early) / 2}] }
    }
  }
  if {![llength $arrivals]} {
    error "no clocked station register found on leg $leg"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc partition_arrival_at {part corner} {
  set pin [get_pins $part/clk]
  return [expr {([clock_arrival $pin $corner max] + [clock_arrival $pin $corner min]) / 2}]
}

# How late a partition's port registers stand against the mean of its
# stations at one corner, in ps (negative when early)
proc partition_error {leg corner} {
  set part u_refine_$leg
  return [expr {[partition_arrival_at $part $corner] + [view_port_insertion $corner] \
    - [station_mean_at $leg $corner]}]
}

# Delay buffers that stand in a row in front of the clock pin
proc partition_delays {part} {
  set block [ord::get_db_block]
  set count 0
  set net [[[$block findInst $part] findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match partdelay* [[$driver getInst] getName]]} break
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

# Delay of one BUFx12 in front of a clock pin, in ps
set partition_step {SS 24.0 FF 14.0}

# Adds or takes out delay buffers in front of each partition's clock pin, as
# many as bring its port registers closest to its stations at the worse of the
# corners that the session holds. The port registers' arrival scales from SS
# to FF like the stations' only where their clock comes through cells and
# short wires, so a balance at one corner alone can leave the other tens of
# ps apart. Writes one line a partition to the open channel.
proc balance_partitions {handle prefix} {
  foreach leg {0 1 2 3} {
    set part u_refine_$leg
    set errors {}
    foreach corner $::corners {
      dict set errors $corner [partition_error $leg $corner]
    }
    set removable [partition_delays $part]
    set best 0
    set best_cost ""
    for {set count [expr {-$removable}]} {$count <= 12} {incr count} {
      set cost [tcl::mathfunc::max {*}[lmap corner $::corners {
        expr {abs([dict get $errors $corner] + $count * [dict get $::partition_step $corner])}
      }]]
      if {$best_cost eq "" || $cost < $best_cost - 0.05} {
        set best $count
        set best_cost $cost
      }
    }
    if {$best > 0} {
      delay_partition $part $best $prefix
    }
    for {set index 0} {$index < -$best} {incr index} {
      if {![undelay_partition $part]} {
        error "balance_partitions: no delay buffer to take out in front of $part/clk"
      }
    }
    puts $handle [format "%-12s %s  change %+d  expected worst %.1f" $part \
      [join [lmap corner $::corners {format "%s %+7.1f" $corner [dict get $errors $corner]}] "  "] \
      $best $best_cost]
  }
}

# One line a partition: how late its port registers stand against its stations
# at each corner of the session
proc report_partition_errors {handle} {
  foreach leg {0 1 2 3} {
    puts $handle [format "%-12s %s  delay buffers %d" u_refine_$leg \
      [join [lmap corner $::corners {format "%s %+7.1f" $corner [partition_error $leg $corner]}] "  "] \
      [partition_delays u_refine_$leg]]
  }
}
