# -----------------------------------------------------------------------------
# place.tcl   detailed placement with timing repair
# -----------------------------------------------------------------------------

source flow/lib/open.tcl
open_stage 3_global

# =============================================================================
# Electrical repair
# =============================================================================

repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Timing repair
# =============================================================================

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 3_place
save_stage 3_place
