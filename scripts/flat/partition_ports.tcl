# =============================================================================
# partition_ports.tcl   Port budgets of fme_refine as its constraints set them
# =============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)/partition
set lib_dir $::env(PLATFORM_DIR)/lib

file mkdir $out_dir

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set sdc constraints/fme_refine.$mode.sdc
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    lappend liberty_files $lib_dir/asap7sc7p5t_${group}_${vt}_$corner.lib
  }
}
lappend liberty_files $lib_dir/fakeregfile_128x64_$corner.lib

set missing {}
foreach file [concat $::env(REFINE_NETLIST) $::env(REFINE_SPEF) $sdc $liberty_files] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts stderr "partition_ports: missing input [join $missing {, }]"
  exit 1
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $::env(REFINE_NETLIST)
if {[catch {link_design fme_refine} message]} {
  puts stderr "partition_ports: link of fme_refine failed: $message"
  exit 1
}
read_spef $::env(REFINE_SPEF)

# The budgets do not depend on the tree, so the clock stays ideal and the
# delays are written against the clock alone.
set ::clock_tree_built 0
if {[catch {read_sdc $sdc} message]} {
  puts stderr "partition_ports: reading $sdc failed: $message"
  exit 1
}
sta::worst_slack_cmd max

# The written file holds every port's delays, driver and load as resolved,
# in ps and fF whatever units the constraints chose.
set_cmd_units -time ps -capacitance fF
write_sdc -digits 4 $out_dir/$mode.sdc

# -----------------------------------------------------------------------------
# Reference drive and load
# -----------------------------------------------------------------------------

# With the budget's driver on every input, the slew at the cells behind the
# pin; with the budget's load on every output, the whole load of its driver.
set scene [sta::cmd_scene]
set handle [open $out_dir/${mode}_pins.tsv w]
puts $handle [join {mode corner pin direction inner_pin slew_ps load_ff} \t]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set direction [get_property $port direction]
  set net [get_nets -quiet $name]
  set inner_pin -
  set slew -
  set load -
  if {[llength $net]} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {$direction eq "input" && [$pin is_load]} {
        set value [get_property $pin slew_max]
        if {$slew eq "-" || $value > $slew} {
          set slew $value
          set inner_pin [get_full_name $pin]
        }
      } elseif {$direction eq "output" && [$pin is_driver]} {
        set inner_pin [get_full_name $pin]
        set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
      }
    }
  }
  set slew [expr {$slew eq "-" ? "-" : [format %.1f $slew]}]
  set load [expr {$load eq "-" ? "-" : [format %.2f $load]}]
  puts $handle [join [list $mode $corner $name $direction $inner_pin $slew $load] \t]
}
close $handle
puts "partition_ports: $mode $corner done, results in $out_dir"
