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

proc write_timing_summary {stage} {
  global top_dir
  set handle [open $top_dir/reports/${stage}_timing.txt w]
  puts $handle [format "%-22s %s" stage $stage]
  puts $handle [format "%-22s %s" corner "SS, estimated parasitics"]
  puts $handle [format "%-22s %.1f" "setup wns (ps)" [sta::worst_slack -max -corner SS]]
  puts $handle [format "%-22s %.1f" "setup tns (ps)" [sta::total_negative_slack -max -corner SS]]
  puts $handle [format "%-22s %d" instances [llength [[ord::get_db_block] getInsts]]]
  close $handle
  report_checks -corner SS -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $top_dir/reports/${stage}_paths.txt
  report_design_area
}
