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

set data_inputs [get_ports {rst_n wr_* job_* scan_in[*]}]
set data_outputs [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_load 5 $data_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port is registered at the pin, so the top side owns 600 ps of the
# period in both directions. rst_n arrives synchronized and is timed alike.
set_input_delay  {*}$outside -max 600 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs
