# -----------------------------------------------------------------------------
# global.tcl   global placement and scan stitching
# -----------------------------------------------------------------------------

source flow/lib/open.tcl
open_stage 2_floorplan

# =============================================================================
# Global placement
# =============================================================================

global_placement -timing_driven -routability_driven \
    -density $place_density -pad_left $place_padding -pad_right $place_padding

# Legal from here on, so that the floorplan check can hold the keep-outs
detailed_placement

# Scan chains follow the global placement
source flow/lib/scan.tcl
stitch_scan_chains scan_in scan_out $out_dir/reports/3_scan_chains.rpt

estimate_parasitics -placement
report_stage 3_global
save_stage 3_global
