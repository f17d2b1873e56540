# -----------------------------------------------------------------------------
# link_netlist.tcl   netlist into an unplaced database
# -----------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [cell_libs SS] $macro_libs] { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design $design
write_db $::env(FLOW_LINKED_ODB)
