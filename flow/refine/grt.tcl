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
# the pin edge. A V4 keep-out alone did not stop it: the detailed router
# treats a blockage as a cost, and the global route still led the net over
# the bank. M5 and V4 are therefore obstructed wherever the macro obstructs
# M4. The clean first route ran 67 um of M5 there in all.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M4"} continue
    set x0 [expr {$x + ($flip_x ? $width - [$box xMax] : [$box xMin])}]
    set x1 [expr {$x + ($flip_x ? $width - [$box xMin] : [$box xMax])}]
    set y0 [expr {$y + ($flip_y ? $height - [$box yMax] : [$box yMin])}]
    set y1 [expr {$y + ($flip_y ? $height - [$box yMin] : [$box yMax])}]
    foreach layer {V4 M5} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
      incr keep_outs
    }
  }
}
puts "grt: $keep_outs keep-outs on V4 and M5 over the register files"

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
