# -----------------------------------------------------------------------------
# clock.tcl   gdeflate_frontend clock tree
# -----------------------------------------------------------------------------

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder gives macros a tree of their own, which clocked SRAMs well
# ahead of their flops and cost hold buffers on every input. Their clock pins
# leave the net for the build and join the nearest leaf of the register tree
# after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# =============================================================================
# Tree
# =============================================================================

repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# =============================================================================
# SRAMs onto the register tree
# =============================================================================

# A leaf is a tree buffer that drives scan flops. Through buffers alone it
# must lead back to the SRAM's own clock net, so that no gate comes between.
proc buffered_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return [$net getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set flops 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops} {
        lappend leaves [list $inst $output [buffered_root $output]]
    }
}

# An SRAM with no such leaf within leaf_reach goes back on its own net
set leaf_reach [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
dict for {name original} $sram_clocks {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set best [$block findNet $original]
    set best_distance $leaf_reach
    foreach leaf $leaves {
        lassign $leaf buffer net root
        if {$root ne $original} continue
        set buffer_box [$buffer getBBox]
        set distance [expr {abs([$buffer_box xMin] - [$box xMin]) + abs([$buffer_box yMin] - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$inst findITerm clk] connect $best
    puts "clock: $name on [$best getName]"
}
