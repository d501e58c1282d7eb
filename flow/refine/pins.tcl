# =============================================================================
# pins.tcl   Pin limits of the fme_refine views
# =============================================================================

# One corner a session, named by CORNERS. The budget's driver through the
# top's wire share gives each input its slew, and the SDC's load gives each
# output its limit. insertion.py writes both into the views, so the top's
# repair and sign-off hold to them.
set level_dir $::env(LEVEL_DIR)
set corner    $::env(CORNERS)

read_db $level_dir/9_final.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
set ::clock_tree_built 1

# The loads must be in place before the first timing update. Given after
# the model session's, they were left out of the slews (up to 69 ps low).
read_spef $level_dir/9_final.spef
read_constraints constraints/fme_refine.func.sdc

set handle [open $level_dir/reports/10_views_pins_$corner.txt w]
foreach port [get_ports {rst_n wr_* job_* scan_in[*]}] {
  puts $handle [format "%-16s input  max_transition  %.2f" [get_full_name $port] [get_property $port slew_max]]
}
foreach port [get_ports {out_* buf_* scan_out[*]}] {
  puts $handle [format "%-16s output max_capacitance %.2f" [get_full_name $port] \
    [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
}
close $handle
