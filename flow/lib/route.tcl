# -----------------------------------------------------------------------------
# route.tcl   global and detailed routing
# -----------------------------------------------------------------------------

source flow/lib/open.tcl
open_stage 4_cts 1

# =============================================================================
# Global routing
# =============================================================================

set_global_routing_layer_adjustment [join $signal_layers -] 0.25

global_route -congestion_iterations 30 -congestion_report_file $out_dir/reports/5_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the repairs and reroute only the nets that moved
global_route -start_incremental
detailed_placement
global_route -end_incremental

# =============================================================================
# Detailed routing
# =============================================================================

detailed_route -output_drc $out_dir/reports/5_route.drc.rpt -droute_end_iter 64 -verbose 1
report_stage 5_route
save_stage 5_route
