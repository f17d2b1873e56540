# -----------------------------------------------------------------------------
# floorplan.tcl   gdeflate_frontend outline, macros and pins
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# =============================================================================
# Outline
# =============================================================================

set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set cell_area [stage_cell_area]

# Core area = macros + cells / utilization, in a die of aspect 2:1 whose core
# is inset by core_margin on every side. Heights are whole pairs of rows.
if {[llength $outline_size]} {
    lassign $outline_size die_width die_height
} else {
    set core_target [expr {$macro_area + $cell_area / $core_utilization}]
    set margin $core_margin
    set die_height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_target)) / 4}]
    set die_height [expr {ceil($die_height / 0.54) * 0.54}]
    set die_width  [expr {$outline_aspect * $die_height}]
}

# The short outline ends at the strip line; both outlines keep every macro and
# every west, east and south pin below it
set strip_y [snap_down [expr {$die_height * (1 - $strip_fraction)}] 0.54]
set top_y   [expr {$outline eq "short" ? $strip_y : $die_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $top_y] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$top_y - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Highest macro edge that leaves its halo inside the short outline's core
set macro_ceiling [expr {$strip_y - $core_margin - $macro_halo}]

set handle [open $out_dir/reports/outline.rpt w]
puts $handle "outline        $outline"
puts $handle "die_um         [format {%.3f x %.3f} $die_width $top_y]"
puts $handle "base_die_um    [format {%.3f x %.3f} $die_width $die_height]"
puts $handle "strip_line_um  [format %.3f $strip_y]"
puts $handle "cell_area_um2  [format %.1f $cell_area]"
puts $handle "macro_area_um2 [format %.1f $macro_area]"
puts $handle "utilization    [format %.3f [expr {$cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area)}]]"
close $handle
puts [exec cat $out_dir/reports/outline.rpt]

# =============================================================================
# Macros
# =============================================================================

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The pins sit on the west edge of every SRAM: R0 faces them west, MY east
proc place_sram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Instances named alike but for one index, in index order
proc index_of {inst} {
    if {[regexp {(\d+)\D*$} [$inst getName] -> index]} { return [scan $index %d] }
    return 0
}

# Input queue: stacked at the west edge from the south when the stack fits
# under the strip line, else side by side in the south-west. The low half of a
# beat (hi/high not in its name, or the lower index) goes south.
set queue [lsort -command {apply {{a b} {
    set rank_a [expr {[regexp -nocase {hi(gh)?} [$a getName]] * 1000 + [index_of $a]}]
    set rank_b [expr {[regexp -nocase {hi(gh)?} [$b getName]] * 1000 + [index_of $b]}]
    expr {$rank_a - $rank_b}
}}} [instances_of fakeram7_64x256]]
lassign [macro_size [lindex $queue 0]] queue_w queue_h
set queue_x [expr {$core_x0 + $pin_channel}]
if {$core_y0 + 2 * $queue_h + $stack_gap <= $macro_ceiling} {
    set queue_layout stacked
    place_sram [lindex $queue 0] $queue_x $core_y0 MY
    place_sram [lindex $queue 1] $queue_x [expr {$core_y0 + $queue_h + $stack_gap}] MY
    set west_logic_x [expr {$queue_x + $queue_w + $macro_halo}]
} else {
    # The west one faces east and the east one west, with the queue logic between
    set queue_layout side_by_side
    set queue_gap 12.0
    place_sram [lindex $queue 0] $queue_x $core_y0 MY
    place_sram [lindex $queue 1] [expr {$queue_x + $queue_w + $queue_gap}] $core_y0 R0
    set west_logic_x [expr {$queue_x + 2 * $queue_w + $queue_gap + $macro_halo}]
}
puts "floorplan: input queue $queue_layout"

# Decode tables: the eight share a name but for the slot index, and the build
# table is the one left over
set tables [instances_of fakeram7_128x64]
set shapes [dict create]
foreach inst $tables {
    dict lappend shapes [regsub -all {\d+} [$inst getName] #] $inst
}
set decode {}
set build {}
dict for {shape members} $shapes {
    if {[llength $members] > 1} { set decode [lsort -command {apply {{a b} {expr {[index_of $a] - [index_of $b]}}}} $members] }
    if {[llength $members] == 1} { lappend build {*}$members }
}
if {[llength $build] != 1 || [llength $decode] != [llength $tables] - 1} {
    error "floorplan: cannot tell the build table from the decode tables: [lmap inst $tables {$inst getName}]"
}
lassign [macro_size [lindex $decode 0]] table_w table_h

# Two columns of four that face each other, slots 0 to 3 in the west column
# and 4 to 7 in the east one, with the slots' logic between them
set column_rows [expr {[llength $decode] / 2}]
set column_h    [expr {$column_rows * $table_h + ($column_rows - 1) * $stack_gap}]
set column_y    [expr {$core_y0 + ($macro_ceiling - $core_y0 - $column_h) / 2}]
if {$column_y < $core_y0} {
    error "floorplan: a column of $column_rows decode tables ([format %.1f $column_h] um) does not fit under the strip line"
}
set west_column_x [expr {$core_x0 + 0.34 * ($core_x1 - $core_x0)}]
set east_column_x [expr {$core_x0 + 0.86 * ($core_x1 - $core_x0) - $table_w}]
for {set row 0} {$row < $column_rows} {incr row} {
    set y [expr {$column_y + $row * ($table_h + $stack_gap)}]
    place_sram [lindex $decode $row] $west_column_x $y MY
    place_sram [lindex $decode [expr {$row + $column_rows}]] $east_column_x $y R0
}

# Build and code-length tables: north centre, between the columns, with their
# pins facing each other across the header gap. Facing east, the code-length
# table had its writers west of it once the grid and ties changed (run 10).
set lengths [instances_of fakeram7_64x21]
lassign [macro_size $lengths] lengths_w lengths_h
set centre_x [expr {($west_column_x + $table_w + $east_column_x) / 2}]
set header_gap 14.0
place_sram $build [expr {$centre_x - $header_gap / 2 - $table_w}] [expr {$macro_ceiling - $table_h}] MY
place_sram $lengths [expr {$centre_x + $header_gap / 2}] [expr {$macro_ceiling - $lengths_h}] R0

# =============================================================================
# Halos
# =============================================================================

# Rows are cut around every macro, and each keeps its halo as a record for the
# floorplan check
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# =============================================================================
# Pins
# =============================================================================

# Pins of one side spread evenly over a span of its edge, in list order, each
# centred on a track of its layer
proc place_side {side names from to} {
    global die_width top_y dbu
    set layer [expr {$side in {west east} ? "M4" : "M5"}]
    set pitch 0.048
    set offset 0.012
    set count [llength $names]
    set step [expr {($to - $from) / max(1, $count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $side {
            west  { set location [list 0 $along];           set size {0.240 0.024} }
            east  { set location [list $die_width $along];  set size {0.240 0.024} }
            south { set location [list $along 0];           set size {0.024 0.240} }
            north { set location [list $along $top_y];      set size {0.024 0.240} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name high {low 0}} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# West and east pins lie below the strip line, the same in both outlines
set pin_floor   [expr {$core_y0 + 0.5}]
set pin_ceiling [expr {$strip_y - 0.5}]

set west [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus s_axis_tdata 511]]
place_side west $west $pin_floor $pin_ceiling

# Symbol outputs slot by slot from the south, with ready in the middle
set east {}
set slots [expr {[llength [get_ports m_sym_valid*]]}]
for {set slot 0} {$slot < $slots} {incr slot} {
    if {$slot == $slots / 2} { lappend east m_sym_ready }
    lappend east "m_sym_valid\[$slot\]"
    lappend east {*}[bus m_sym_lane [expr {5 * $slot + 4}] [expr {5 * $slot}]]
    lappend east {*}[bus m_sym_symbol [expr {9 * $slot + 8}] [expr {9 * $slot}]]
    lappend east "m_sym_dist\[$slot\]"
    lappend east {*}[bus m_sym_extra [expr {13 * $slot + 12}] [expr {13 * $slot}]]
    lappend east "m_sym_end\[$slot\]" "m_sym_error\[$slot\]"
}
place_side east $east $pin_floor $pin_ceiling

# Clocks and resets at the south centre
set south_x [expr {$die_width / 2}]
place_side south {rst_core_n clk_core clk_cfg rst_cfg_n} [expr {$south_x - 4}] [expr {$south_x + 4}]

# North: scan over the west half, AXI4-Lite, irq and idle east of the header
# tables. The order and x positions are the same in both outlines.
set scan [concat scan_en [bus scan_in 15] [bus scan_out 15]]
place_side north $scan [expr {$core_x0 + 0.10 * ($core_x1 - $core_x0)}] [expr {$core_x0 + 0.30 * ($core_x1 - $core_x0)}]

set axil [concat [bus s_axil_awaddr 11] s_axil_awvalid s_axil_awready \
              [bus s_axil_wdata 31] [bus s_axil_wstrb 3] s_axil_wvalid s_axil_wready \
              [bus s_axil_bresp 1] s_axil_bvalid s_axil_bready \
              [bus s_axil_araddr 11] s_axil_arvalid s_axil_arready \
              [bus s_axil_rdata 31] [bus s_axil_rresp 1] s_axil_rvalid s_axil_rready irq idle]
place_side north $axil [expr {$core_x0 + 0.62 * ($core_x1 - $core_x0)}] [expr {$core_x0 + 0.84 * ($core_x1 - $core_x0)}]

# Every port must have been placed above
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}
