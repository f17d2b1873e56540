# -----------------------------------------------------------------------------
# pdn.tcl   gdeflate_frontend power grid
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard-cell grid
# =============================================================================

# M1 and M2 rails, M5 and M6 straps, and M7 straps as the block's supply pins.
# M8 and M9 are left to the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 0.384 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# =============================================================================
# SRAMs
# =============================================================================

# Their supply pins run across them on M4, under the core grid's M5 straps
set wide_srams [lsearch -all -inline -not $macro_masters fakeram7_64x21]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $wide_srams \
    -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# The code-length SRAM is 5.5 um wide, so the core grid's 5.4 um pitch left
# one M5 pair to carry its 2.3 mW (2.13% drop in run 08). It gets four pairs
# of its own, kept 1 um clear of the pin edge on either side.
define_pdn_grid -name sram_narrow -voltage_domains CORE -macro -cells fakeram7_64x21 \
    -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_narrow -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid sram_narrow -layers {M4 M5}
add_pdn_connect -grid sram_narrow -layers {M5 M6}

pdngen
