# -----------------------------------------------------------------------------
# tree.tcl   port buffers, clock tree and scan reorder
# -----------------------------------------------------------------------------

source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/clock_buffer.tcl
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
# Tree and chains
# =============================================================================

source $::env(FLOW_BLOCK_DIR)/clock.tcl
if {$outline eq "short"} {
    source flow/${design}_short/clock.tcl
}

# The reorder reads the gating branches as the port leaves do
source flow/lib/port_leaves.tcl
reorder_scan_chains scan_in scan_out 10.0 5.0 $port_leaf_aim $out_dir/reports/4_scan_chains.rpt

# Port registers out of port_leaf_aim onto leaves of their own, fed at the
# clock's mean (port_leaves.tcl). The reorder chooses the chains' end flops,
# which are port registers, so this step follows it: ahead of it, the reorder
# made u_tile_control.block_high[18] a chain's end at +59.6 ps on the
# estimate, out of the window.
port_leaves $port_leaf_aim $port_leaf_reach $port_window $port_leaf_passes $out_dir/reports/4_port_leaves.rpt

# The tree and the chains were edited in the database behind the parasitics
# estimator, which then stopped repair (EST-0104) or the session. The repair
# stage opens the saved database afresh.
save_stage 4_tree
