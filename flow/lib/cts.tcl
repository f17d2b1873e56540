# -----------------------------------------------------------------------------
# cts.tcl   timing against the built tree, setup and hold repair
# -----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival
source flow/lib/open.tcl
open_stage 4_tree 1

# The reordered chains have new nets, scan_in to a far first flop among them
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
report_clock_latency > $out_dir/reports/4_tree.latency.rpt
report_stage 4_tree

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
