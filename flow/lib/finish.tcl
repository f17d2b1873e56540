# -----------------------------------------------------------------------------
# finish.tcl   fill, final checks and hand-off views
# -----------------------------------------------------------------------------

source flow/lib/open.tcl
open_stage 5_eco 1
set block [ord::get_db_block]

# =============================================================================
# Fill
# =============================================================================

# Fillers only: their metal is the rails, which the routes already respect.
# Decap cells placed after routing can break spacing to the wires. Each
# threshold flavour has its own implant, so a gap takes the filler of its
# neighbours' flavour (DPL-0050 with one flavour's fillers alone).
set fillers {}
foreach vt $vt_flavours {
    foreach size {FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# =============================================================================
# Hand-off views
# =============================================================================

# Written ahead of extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_sdc -no_timestamp $out_dir/6_final.sdc

# =============================================================================
# Extracted timing
# =============================================================================

# One set of rules for every corner, read into each corner in turn
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $out_dir/6_final.spef
}
report_stage 6_final
