# =============================================================================
# fme_top.func.sdc   Functional mode constraints of fme_top
# =============================================================================

set_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

set period 1000

create_clock -name clk -period $period [get_ports clk]

# -----------------------------------------------------------------------------
# Clock clk_axi
# -----------------------------------------------------------------------------

# The register clock is the gate whose enable is the axi_phase register. It is
# found from the port, so the flat netlist's instance names do not matter.
set phase_registers [get_cells -of_objects [get_fanout -from [get_ports axi_phase] -flat -endpoints_only]]
set axi_gates [get_cells -quiet -filter "ref_name =~ ICG*" \
  [get_fanout -from [get_pins -of_objects $phase_registers -filter "direction == output"] -flat -only_cells]]
if {[llength $axi_gates] != 1} {
  error "expected one clock gate behind the axi_phase register, found [llength $axi_gates]"
}

# The gate opens in every second clk cycle, so clk_axi follows edges 1, 2 and 5.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gates -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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

# The cost and CTU buffers have only a typical view, so their arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set search_inputs    [get_ports {pix_valid pix_data[*] pix_dest[*] pix_last sv_ready cost_valid cost_data[*] cost_last}]
set search_outputs   [get_ports {pix_ready sv_valid sv_data[*] cost_ready}]
set decision_inputs  [get_ports {res_ready nbr_valid nbr_data[*] nbr_last}]
set decision_outputs [get_ports {res_valid res_data[*] nbr_ready}]
set axi_inputs       [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                                 s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs      [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                                 s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set scan_inputs      [get_ports {scan_in[*]}]
set scan_outputs     [get_ports {scan_out[*]}]

# Every input but the held scan_en gets the driver, clock and resets too.
set driven_inputs [concat [get_ports {clk rst_n axi_rst_n axi_phase}] $search_inputs $decision_inputs $axi_inputs \
  $scan_inputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set axi_outside [at_mean_arrival clk_axi]

# -----------------------------------------------------------------------------
# Integer search links
# -----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 350 $search_inputs
set_input_delay  {*}$outside -min 0   $search_inputs
set_output_delay {*}$outside -max 350 $search_outputs
set_output_delay {*}$outside -min 0   $search_outputs

# -----------------------------------------------------------------------------
# Mode decision links
# -----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 500 $decision_inputs
set_input_delay  {*}$outside -min 0   $decision_inputs
set_output_delay {*}$outside -max 500 $decision_outputs
set_output_delay {*}$outside -min 0   $decision_outputs

# -----------------------------------------------------------------------------
# AXI4-Lite, against clk_axi
# -----------------------------------------------------------------------------

set_input_delay  {*}$axi_outside -max 1100 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 1100 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# axi_phase comes from the SoC's divider flop, one short wire away, and is
# registered at the pin, so it gets the integer search links' 350 ps.
set_input_delay {*}$outside -max 350 [get_ports axi_phase]
set_input_delay {*}$outside -min 0   [get_ports axi_phase]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# The chains are shifted only in scan mode, but every endpoint keeps a bound
# here. Of the period, the ports keep 400 ps, the top's scan wiring 250 ps and
# the partitions' own scan budgets 350 ps.
set_input_delay  {*}$outside -max 400 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The resets' input delay names no reference pin, because the bound below
# leaves out clock latency and a reference pin would bring the tree's mean
# arrival back into it.
set resets [get_ports {rst_n axi_rst_n}]
set_input_delay -clock clk 0 $resets

# Both resets are asynchronous at the port and reach only the first stage of
# their two-flop synchronizers, so they keep a 500 ps bound from the port,
# without clock latency, in place of a setup check.
set_max_delay 500 -ignore_clock_latency -from $resets

# The synchronizer resolves a reset edge at any time, so there is no hold
# requirement at its first stage.
set_false_path -hold -from $resets
