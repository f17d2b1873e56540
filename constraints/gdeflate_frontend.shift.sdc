# -----------------------------------------------------------------------------
# gdeflate_frontend.shift.sdc   scan shift mode constraints (ps, fF)
# -----------------------------------------------------------------------------

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# =============================================================================
# Clocks
# =============================================================================

# The tester runs both clocks at 100 MHz, rising edges aligned
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is 1 while shifting. It is left free here, with its budget below, so
# that its own paths to every SE pin and clock gate are timed at the tester's
# clock; the shift paths through SI are timed with it.

# =============================================================================
# Ports and derates
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their own delays carry 10% in place
# of the 5% above (the lib-cell derate is the more specific and wins)
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl

# =============================================================================
# clk_core
# =============================================================================

set core_clock [at_mean_arrival clk_core]

# Scan enable, inputs and outputs, north: half the shift period outside
set_input_delay  {*}$core_clock -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_clock -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0    [get_ports {scan_out[*]}]

# The functional ports are driven and strobed by the tester at the same half period
set core_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_sym_ready}]
set core_outputs [get_ports {s_axis_tready m_sym_valid[*] m_sym_lane[*] m_sym_symbol[*] m_sym_dist[*]
                             m_sym_extra[*] m_sym_end[*] m_sym_error[*]}]
set_input_delay  {*}$core_clock -max 5000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# =============================================================================
# clk_cfg
# =============================================================================

set cfg_clock [at_mean_arrival clk_cfg]

set cfg_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set cfg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                            s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq idle}]
set_input_delay  {*}$cfg_clock -max 5000 $cfg_inputs
set_input_delay  {*}$cfg_clock -min 0    $cfg_inputs
set_output_delay {*}$cfg_clock -max 5000 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0    $cfg_outputs

# =============================================================================
# Resets
# =============================================================================

# As in mode func: asynchronous at the pins, bounded to their synchronizers by
# one functional period, with no hold check because the synchronizer resolves
# any edge
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_core_n]
# No hold check on rst_core_n, because its synchronizer resolves any edge
set_false_path -hold -from [get_ports rst_core_n]

set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
# Asynchronous rst_cfg_n is bounded to its synchronizer by one clk_cfg period
set_max_delay -ignore_clock_latency 2500 -from [get_ports rst_cfg_n]
# No hold check on rst_cfg_n, because its synchronizer resolves any edge
set_false_path -hold -from [get_ports rst_cfg_n]
