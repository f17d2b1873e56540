# -----------------------------------------------------------------------------
# cts.tcl   clock tree with setup and hold repair
# -----------------------------------------------------------------------------

source flow/lib/open.tcl
open_stage 3_place
set block [ord::get_db_block]

# =============================================================================
# Tree
# =============================================================================

source $::env(FLOW_BLOCK_DIR)/clock.tcl
detailed_placement

# =============================================================================
# Constraints against the built tree
# =============================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage 4_tree

# =============================================================================
# Repair
# =============================================================================

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $out_dir/reports/4_cts.skew.rpt
report_stage 4_cts
save_stage 4_cts
