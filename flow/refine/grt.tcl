# =============================================================================
# grt.tcl   Global route and repair of fme_refine
# =============================================================================

set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports

read_db $level_dir/6_cts.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1
read_constraints constraints/fme_refine.func.sdc

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# -----------------------------------------------------------------------------
# Keep-outs over the register files
# -----------------------------------------------------------------------------

# The register file obstructs M1 to M4 but neither M5 nor any via layer, so
# the router may run M5 over a bank and drop a V4 onto the obstructed M4.
# The first pass's ECO, which routed every net again, did so twice beside the
# north-west bank, where the banks' shared write data crowd the tracks along
# the pin edge. A V4 keep-out alone did not stop it, because the detailed
# router treats a blockage as a cost and still dropped the via beside the
# pins. V4 is therefore obstructed wherever the macro obstructs M4, and M5 in
# a band along the pin edge. Long write-data nets keep M5 over the rest of
# the bank: with M5 obstructed over the whole bank, one of them missed the
# slew limit at SS (328.6 ps against 320).
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(1.0 * $dbu)}]
set keep_outs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "[$inst getName] stands in $orient, which the keep-outs do not handle"
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  # The pins are all on the master's left edge, so mirroring moves them right.
  set pins_right $flip_x
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M4"} continue
    set x0 [expr {$x + ($flip_x ? $width - [$box xMax] : [$box xMin])}]
    set x1 [expr {$x + ($flip_x ? $width - [$box xMin] : [$box xMax])}]
    set y0 [expr {$y + ($flip_y ? $height - [$box yMax] : [$box yMin])}]
    set y1 [expr {$y + ($flip_y ? $height - [$box yMin] : [$box yMax])}]
    odb::dbObstruction_create $block [$tech findLayer V4] $x0 $y0 $x1 $y1
    if {$pins_right} {
      odb::dbObstruction_create $block [$tech findLayer M5] [expr {$x1 - $band}] $y0 $x1 $y1
    } else {
      odb::dbObstruction_create $block [$tech findLayer M5] $x0 $y0 [expr {$x0 + $band}] $y1
    }
    incr keep_outs 2
  }
}
puts "grt: $keep_outs keep-outs on V4 and M5 over the register files"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every input that switches must meet a buffer at its pin. The first pass had
# a hold buffer behind each scan input, this one left two of them bare, so an
# input whose loads are not all buffers gets a BUFx2 of its own at the pin.
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {clk scan_en}} continue
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {double(min([$box xMin], [$core xMax] - 2 * $band)) / $dbu}]
  set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location [list $pin_x $pin_y] \
    -buffer_name port_buffer -net_name port_buffer_net
  incr buffered
}
if {$buffered} { detailed_placement }
puts "grt: $buffered inputs buffered at their pins"

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

pin_access

# A route that ends congested stops the stage, and its database is kept so
# that the congestion can be read.
if {[catch {
  global_route \
    -congestion_iterations 50 \
    -congestion_report_file $reports/7_grt_congestion.rpt \
    -verbose
} message]} {
  write_db $level_dir/7_grt_failed.odb
  error $message
}

# -----------------------------------------------------------------------------
# Setup repair on routed parasitics
# -----------------------------------------------------------------------------

# This session holds SS alone. repair.tcl then takes hold at FF and setup at
# SS once more, each on placement parasitics with the route done again.
source flow/refine/report.tcl
estimate_parasitics -global_routing
read_constraints constraints/fme_refine.func.sdc
write_timing_summary 7_grt_before "global-route parasitics, before repair"

repair_design
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_setup.rpt

global_connect
check_supplies
check_constraints

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
tee -quiet -file $reports/7_grt_area.txt { report_design_area }
write_timing_summary 7_grt_repaired "global-route parasitics"

write_db $level_dir/7_grt_setup.odb
