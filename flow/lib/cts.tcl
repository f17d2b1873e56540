# -----------------------------------------------------------------------------
# cts.tcl   clock tree, scan reorder, setup and hold repair
# -----------------------------------------------------------------------------

source flow/lib/open.tcl
source flow/lib/scan.tcl
open_stage 3_place
set block [ord::get_db_block]

# =============================================================================
# Port buffers and scan enable
# =============================================================================

buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]

# Case analysis holds scan_en at 0, so buffer_ports and repair_design leave
# its net alone. It gets its own port buffer, and the tree below that is
# repaired with the analysis lifted.
insert_buffer -buffer_cell [lindex $buffer_cell 0] -net scan_en -buffer_name scan_en_port_buffer
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# =============================================================================
# Tree
# =============================================================================

source $::env(FLOW_BLOCK_DIR)/clock.tcl
reorder_scan_chains scan_in scan_out 10.0 5.0 $out_dir/reports/4_scan_chains.rpt
detailed_placement

# =============================================================================
# Constraints against the built tree
# =============================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_latency > $out_dir/reports/4_tree.latency.rpt
report_stage 4_tree
write_db $out_dir/4_tree.odb

# =============================================================================
# Repair
# =============================================================================

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold is repaired with the kit's delay cells, which dont_use bars with the
# other fractional drives and buffer pruning drops. The input ports need 50
# to 70 ps each at the fast corner (the budget's 0 ps, the clock derate on
# both the reference pin and the register, and no common-path credit), which
# took 3,500 BUFx2 at the crowded west edge and failed legalization
# (DPL-0036); one HB4xp67 an endpoint does it.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_[lindex $vt_flavours 0]]
unset_dont_use $delay_cells
set_opt_config -disable_buffer_pruning true

# After the reorder a scan link mostly joins two flops of one clock leaf. Such
# a link has 10 ps or more of hold slack at the fast corner by itself, and its
# estimate is as good as the leaf's, so scan inputs are repaired to
# scan_hold_margin. The full margin put a buffer on most of the 15,000 links
# and failed legalization (DPL-0036). Every other path gets hold_margin.
set scan_hold_margin 5
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $scan_hold_margin -max_buffer_percent 10
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $out_dir/reports/4_cts.skew.rpt
report_stage 4_cts
save_stage 4_cts
