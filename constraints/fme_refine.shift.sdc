# =============================================================================
# fme_refine.shift.sdc   Scan shift mode constraints of fme_refine
# =============================================================================

set_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

set period 10000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $data_inputs $scan_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_load 15 [concat $data_inputs $scan_inputs]
set_load 20 [concat $data_outputs $scan_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional ports keep the functional budgets in shift.
set_input_delay  {*}$outside -max 600 $data_inputs
set_input_delay  {*}$outside -min -20 $data_inputs
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min -50 $data_outputs

# The tester's strobe takes 5,000 ps of the 10 ns shift period at the top's
# ports and the top's scan wiring 500 ps, which leaves the partition 4,500 ps.
set_input_delay  {*}$outside -max 5500 $scan_inputs
set_input_delay  {*}$outside -min -20  $scan_inputs
set_output_delay {*}$outside -max 5500 $scan_outputs
set_output_delay {*}$outside -min -50  $scan_outputs
