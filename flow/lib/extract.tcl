# -----------------------------------------------------------------------------
# extract.tcl   parasitics of a routed stage
# -----------------------------------------------------------------------------

# Extraction rewrites the wires in memory and drops the router's patches, so
# it runs in a session of its own and the stage database is left as it was
source flow/lib/open.tcl
set stage $::env(FLOW_EXTRACT_STAGE)
open_stage $stage 1

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
