# -----------------------------------------------------------------------------
# eco.tcl   setup and hold repair on the routed wires
# -----------------------------------------------------------------------------

source flow/lib/open.tcl
open_stage 5_route 1
set block [ord::get_db_block]

# =============================================================================
# Routed parasitics
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $out_dir/5_route.spef
}
report_stage 5_extracted

# =============================================================================
# Repair
# =============================================================================

# The same layers as the first routing; without them the router takes every
# layer of the kit
set_routing_layers -signal [join $signal_layers -] -clock M5-[lindex $clock_layers end]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Leaf buffers whose registers see more clock slew than eco_clock_slew at the
# slow corner go up one drive strength
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set slow_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] <= $eco_clock_slew} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set index [lsearch $clock_buffers [get_property [get_lib_cells -of_objects $cell] name]]
        if {$index >= 0 && $index < [llength $clock_buffers] - 1} {
            dict set slow_leaves [get_full_name $cell] [lindex $clock_buffers [expr {$index + 1}]]
        }
    }
}
dict for {name master} $slow_leaves {
    puts "eco: clock leaf $name to $master"
    replace_cell [get_cells $name] $master
}

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -sequence unbuffer,sizeup,swap,buffer,clone,split -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp
repair_hold 5

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets touched, $rewired wires removed, $routed nets keep their wires"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_eco_global

# =============================================================================
# Detailed routing
# =============================================================================

detailed_route -output_drc $out_dir/reports/5_eco.drc.rpt -droute_end_iter 64 -verbose 1
save_stage 5_eco
