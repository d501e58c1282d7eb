# =============================================================================
# abstract.tcl   Hand-off views of fme_refine
# =============================================================================

# One corner a session, named by CORNERS (SS, TT or FF)
set level_dir $::env(LEVEL_DIR)
set views $level_dir/views
set corner $::env(CORNERS)

read_db $level_dir/9_final.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/refine/report.tcl
# The SPEF goes first, so that the budgets' reference register is picked on
# extracted parasitics, as sign-off picks it.
set ::clock_tree_built 1
read_spef $level_dir/9_final.spef
read_constraints $level_dir/10_views_model.sdc
check_macros

set suffix [string tolower $corner]
write_timing_model -library_name fme_refine_$suffix $views/fme_refine_$suffix.lib

# -----------------------------------------------------------------------------
# Clock insertion
# -----------------------------------------------------------------------------

# The top balances its tree against these arrivals, so they are nominal: the
# derates are margin that each level's own timing carries. insertion.py puts
# them into the view's clock_tree_path arcs and the insertion figures.
# Arrivals of the falling edge count from the clock's fall at the source, and
# an insertion counts from the pin, so the fall time comes off.
unset_timing_derate
set clocks [port_clocks]
set fall_time [sta::time_sta_ui [[sta::find_clock clk] time fall]]
set handle [open $level_dir/reports/10_views_clock_$corner.txt w]
dict for {group figures} $clocks {
  dict for {name value} $figures {
    if {[string match *_fall $name]} { set value [expr {$value - $fall_time}] }
    puts $handle [format "%-8s %-14s %.3f" $group $name $value]
  }
}
close $handle

# The abstract, netlist and parasitics do not depend on the corner, so the
# slow session writes them.
if {$corner eq "SS"} {
  check_supplies
  write_abstract_lef -bloat_occupied_layers $views/fme_refine.lef
  file copy -force $level_dir/9_final.v $views/fme_refine.v
  file copy -force $level_dir/9_final.spef $views/fme_refine.spef
}
