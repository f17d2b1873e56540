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

# The reordered chains have new nets, scan_in to a far first flop among them.
# They were made in the database behind the estimator, which stops repair
# (EST-0104) until every net is estimated again.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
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

# The input ports need 50 to 70 ps of hold each at the fast corner (the
# budget's 0 ps, the clock derate on both the reference pin and the register,
# and no common-path credit). With BUFx2 that took 3,500 buffers at the
# crowded west edge and failed legalization (DPL-0036); one HB4xp67 an
# endpoint does it.
repair_hold 10

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $out_dir/reports/4_cts.skew.rpt
report_stage 4_cts
save_stage 4_cts
