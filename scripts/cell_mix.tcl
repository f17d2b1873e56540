# -----------------------------------------------------------------------------
# cell_mix.tcl   SLVT share, utilization and outline of a database
# -----------------------------------------------------------------------------

# Run in OpenROAD on a database (FLOW_CHECK_ODB) of one outline (FLOW_OUTLINE).
# Cells are the standard cells of class CORE: taps, ties, fillers and macros
# are left out. It fails when the SLVT share of the cells is over the
# specification's 32%, and when the die is not the outline frozen in setup.tcl
# (outline_size), which must be the 2:1 rectangle that 43% utilization gives
# for the frozen cell area (frozen_cell_area). Utilization is reported.

set check_name "cell mix check"
source scripts/check_lib.tcl

set slvt_limit 32.0

require_env {FLOW_CHECK_ODB FLOW_OUTLINE FLOW_BLOCK_DIR}
set odb_file $::env(FLOW_CHECK_ODB)
set outline  $::env(FLOW_OUTLINE)
require_file $odb_file database
source $::env(FLOW_BLOCK_DIR)/setup.tcl
read_db $odb_file
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um2 {box} {
    global dbu
    return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# =============================================================================
# Cells
# =============================================================================

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {!$cells} {
    fail "the database holds no standard cells"
    finish
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "cells          %d, of which SLVT %d (%.1f%%, limit %.0f%%)" $cells $slvt $share $slvt_limit]
if {$share > $slvt_limit} {
    fail [format "SLVT share %.1f%% is over %.0f%%" $share $slvt_limit]
}

# =============================================================================
# Utilization and outline
# =============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set free [expr {[um2 $core] - $macro_area}]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "die            %.3f x %.3f um" $die_width $die_height]
puts [format "cell area      %.1f um2, macros %.1f um2, core less macros %.1f um2" $cell_area $macro_area $free]
puts [format "utilization    %.1f%%" [expr {100.0 * $cell_area / $free}]]

if {![llength $outline_size] || ![info exists frozen_cell_area]} {
    fail "setup.tcl gives no frozen outline_size and frozen_cell_area"
    finish
}
lassign $outline_size frozen_width frozen_height

# The outline that core_utilization gives for the frozen area, by the
# floorplan's own rule (heights in whole rows of 0.54 um)
set core_target [expr {$macro_area + $frozen_cell_area / $core_utilization}]
set height [expr {(6 * $core_margin + sqrt(4 * $core_margin * $core_margin + 8 * $core_target)) / 4}]
set height [expr {ceil($height / 0.54) * 0.54}]
set width  [expr {$outline_aspect * $height}]
puts [format "frozen         %.3f x %.3f um for %.1f um2 of cells at %.0f%%" \
    $frozen_width $frozen_height $frozen_cell_area [expr {100 * $core_utilization}]]
if {abs($width - $frozen_width) > 0.01 || abs($height - $frozen_height) > 0.01} {
    fail [format "frozen outline %.3f x %.3f is not the %.3f x %.3f that the frozen area gives" \
        $frozen_width $frozen_height $width $height]
}

set expected_height $frozen_height
if {$outline eq "short"} {
    set expected_height [expr {floor($frozen_height * (1 - $strip_fraction) / 0.54 + 1e-6) * 0.54}]
}
if {abs($die_width - $frozen_width) > 0.01 || abs($die_height - $expected_height) > 0.01} {
    fail [format "die %.3f x %.3f is not the %s outline %.3f x %.3f" \
        $die_width $die_height $outline $frozen_width $expected_height]
}

finish
