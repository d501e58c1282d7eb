# =============================================================================
# fme_refine.func.sdc   Functional mode constraints of fme_refine
# =============================================================================

set_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

set period 1000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has only a typical view, so its own arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set data_inputs  [get_ports {rst_n wr_* job_*}]
set data_outputs [get_ports {out_* buf_*}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# The top drives every input pin through up to 15 fF of its own wire from a
# BUFx2 or stronger, and loads every output with at most 20 fF. The views
# carry both as pin limits, which the top's repair and sign-off hold it to.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $data_inputs $scan_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_load 15 [concat $data_inputs $scan_inputs]
set_load 20 [concat $data_outputs $scan_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port is registered at the pin, so the top side owns 600 ps of the
# period in both directions. rst_n arrives synchronized and is timed alike.
# Inputs may change 20 ps before the mean clock (a bus station up to the
# boundary skew bar early), and outputs must hold 50 ps after it for the
# return stations, so the partition pads both sides itself.
set_input_delay  {*}$outside -max 600 $data_inputs
set_input_delay  {*}$outside -min -20 $data_inputs
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min -50 $data_outputs

# The top's scan ports keep 400 ps outside and its scan wiring 250 ps, which
# leaves the partition 350 ps on either side.
set_input_delay  {*}$outside -max 650 $scan_inputs
set_input_delay  {*}$outside -min -20 $scan_inputs
set_output_delay {*}$outside -max 650 $scan_outputs
set_output_delay {*}$outside -min -50 $scan_outputs
