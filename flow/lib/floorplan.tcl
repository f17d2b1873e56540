# -----------------------------------------------------------------------------
# floorplan.tcl   netlist to floorplan with scan flops and grid
# -----------------------------------------------------------------------------

source flow/lib/open.tcl
source flow/lib/scan.tcl

# =============================================================================
# Netlist
# =============================================================================

read_physical
read_timing
read_verilog $out_dir/1_synth.v
link_design $design

# =============================================================================
# Scan flops
# =============================================================================

replace_scan_flops scan_en {rst_core_n rst_cfg_n}
connect_gate_enables scan_en

read_sdc $sdc_file
set_parasitic_model
set_dont_use $dont_use

# =============================================================================
# Outline, macros, pins, grid
# =============================================================================

source $::env(FLOW_BLOCK_DIR)/floorplan.tcl
source $::env(FLOW_BLOCK_DIR)/pdn.tcl

# Signals on M2 to M7 and clocks on M4 to M7; M8 and M9 belong to the top.
# The database keeps them for placement and routing.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

check_setup -verbose > $out_dir/reports/2_floorplan.check_setup.rpt
report_stage 2_floorplan
save_stage 2_floorplan
