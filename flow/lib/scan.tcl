# -----------------------------------------------------------------------------
# scan.tcl   scan flop replacement and clock-gate test enables
# -----------------------------------------------------------------------------

# Each DFFHQNxN becomes SDFHxN of the same flavour, under the same name, with
# SE on the scan enable port. SI takes the flop's own QN until the chains are
# stitched, so that no pin floats and shift holds every register. A flop whose
# D comes straight from one of skip_ports (the first stage of a reset
# synchronizer) stays as it is.
proc replace_scan_flops {enable_port skip_ports} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set replaced 0
    set skipped {}

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue

        set d_net [[$inst findITerm D] getNet]
        set from_port 0
        foreach bterm [$d_net getBTerms] {
            if {[$bterm getName] in $skip_ports} { set from_port 1 }
        }
        if {$from_port} {
            lappend skipped [$inst getName]
            continue
        }

        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
        }
        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename ${name}__replaced
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        odb::dbInst_destroy $inst
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SI] connect [dict get $nets QN]
        [$scan_inst findITerm SE] connect $enable_net
        incr replaced
    }

    puts "scan: $replaced flops replaced by SDFH, [llength $skipped] left as synchronizer first stages"
    foreach name $skipped {
        puts "scan:   kept $name"
    }
    return $replaced
}

# Synthesis ties the fine gates' test enable low; every gate takes scan_en
proc connect_gate_enables {enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set se [$inst findITerm SE]
        if {[$se getNet] eq $enable_net} continue
        $se disconnect
        $se connect $enable_net
        incr joined
    }
    puts "scan: $joined clock gates joined to $enable_port"

    # A tie cell left with no load goes
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# =============================================================================
# Chain stitching
# =============================================================================

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Flop that drives a net, directly or through buffers and inverters
proc driving_flop {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A flop that samples an input port or a flop of a domain other than source,
# through buffers and inverters: the first stage of a synchronizer, as the
# scan check reads it. No chain may end on one.
proc samples_outside {inst source} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return 1 }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return 0 }
        set from [$driver getInst]
        set master [[$from getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            return [expr {[clock_source [$from findITerm CLK]] ne $source}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net [[$from findITerm A] getNet]
    }
    return 0
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boustrophedon order through bands of band_height, north to south, or south
# to north when reversed. Each item is {inst x y}.
proc snake_order {items band_height reversed} {
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {int([lindex $item 2] / $band_height)}] $item
    }
    set keys [lsort -integer -decreasing [dict keys $bands]]
    if {$reversed} { set keys [lreverse $keys] }
    set ordered {}
    set eastward 1
    foreach key $keys {
        set band [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} { set band [lreverse $band] }
        lappend ordered {*}$band
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# A flop that samples another domain is moved to just ahead of the flop that
# it feeds, so that a synchronizer stage drives only its next stage and no
# chain ends on it
proc follow_synchronizers {members source} {
    set moved [dict create]
    foreach inst $members {
        set from [driving_flop [[$inst findITerm D] getNet]]
        if {$from eq "" || [clock_source [$from findITerm CLK]] eq $source} continue
        set follower ""
        set loads [[[$inst findITerm QN] getNet] getITerms]
        foreach load $loads {
            set next [$load getInst]
            if {[[$load getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} {
                lappend loads {*}[[[$next findITerm Y] getNet] getITerms]
            } elseif {[[$load getMTerm] getName] eq "D" && [lsearch -exact $members $next] >= 0} {
                set follower $next
            }
        }
        if {$follower ne ""} { dict set moved $inst $follower }
    }
    set followers [dict values $moved]
    set result {}
    foreach inst $members {
        if {[lsearch -exact $followers $inst] >= 0} continue
        lappend result $inst
        if {[dict exists $moved $inst]} { lappend result [dict get $moved $inst] }
    }
    return $result
}

# Chains are cut from the placed scan flops of each clock domain (a port and
# every gated branch behind it), in numbers that follow the domains' sizes and
# with lengths that differ by one flop at most. A domain's flops are cut into
# vertical strips of one chain each. A chain runs south through the west half
# of its strip and back north through the east half, so both of its ends lie
# near the scan pins on the north edge. Chains take the ports in index order
# from west to east.
proc stitch_scan_chains {in_bus out_bus report_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band_height [expr {4 * 0.270 * $dbu}]

    set chain_count 0
    while {[$block findBTerm "$in_bus\[$chain_count\]"] ne "NULL"} { incr chain_count }
    if {$chain_count == 0} { error "scan: no $in_bus ports" }

    # Flops by domain
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [clock_source [$inst findITerm CLK]]
        if {$source eq ""} { error "scan: no clock port behind [$inst getName]" }
        lassign [instance_centre $inst] x y
        dict lappend domains $source [list $inst $x $y]
    }
    set flop_total 0
    dict for {source items} $domains { incr flop_total [llength $items] }
    if {[dict size $domains] > $chain_count} {
        error "scan: [dict size $domains] clock domains for $chain_count chains"
    }

    # Chains per domain: one each, the rest by largest remainder
    set shares [dict create]
    set spare [expr {$chain_count - [dict size $domains]}]
    set remainders {}
    dict for {source items} $domains {
        set exact [expr {double([llength $items]) * $chain_count / $flop_total}]
        set whole [expr {max(1, int($exact))}]
        dict set shares $source $whole
        lappend remainders [list $source [expr {$exact - $whole}]]
    }
    set given 0
    dict for {source whole} $shares { incr given $whole }
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
        if {$given >= $chain_count} break
        dict incr shares [lindex $entry 0]
        incr given
    }
    while {$given > $chain_count} {
        set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
        dict incr shares $largest -1
        incr given -1
    }

    # Strips, halves and order
    set chains {}
    dict for {source items} $domains {
        set count [dict get $shares $source]
        set by_x [lsort -integer -index 1 $items]
        set total [llength $by_x]
        for {set index 0} {$index < $count} {incr index} {
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            set strip [lrange $by_x $first $last]
            set half [expr {[llength $strip] / 2}]
            set ordered [concat [snake_order [lrange $strip 0 [expr {$half - 1}]] $band_height 0] \
                                [snake_order [lrange $strip $half end] $band_height 1]]
            set centre 0
            foreach item $strip { incr centre [lindex $item 1] }
            lappend chains [list [expr {$centre / max(1, [llength $strip])}] $source [lmap item $ordered {lindex $item 0}]]
        }
    }
    set chains [lsort -integer -index 0 $chains]

    set ordered_chains {}
    foreach chain $chains {
        lassign $chain centre source members
        lappend ordered_chains [list $source [follow_synchronizers $members $source]]
    }

    # Wiring: scan_in to the first SI, each QN to the next SI, the last QN to
    # scan_out through the port's own buffer
    set handle [open $report_file w]
    puts $handle [format "%-6s %-8s %8s %11s  %s" chain domain flops inversions "first / last flop"]
    set index 0
    foreach chain $ordered_chains {
        lassign $chain source members
        set previous [[$block findBTerm "$in_bus\[$index\]"] getNet]
        foreach inst $members {
            set si [$inst findITerm SI]
            set old [$si getNet]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        set out_net [[$block findBTerm "$out_bus\[$index\]"] getNet]
        set driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            set tie_net [$input getNet]
            $input disconnect
            $input connect $previous
        } else {
            if {$driver ne ""} {
                set tie_net "NULL"
                odb::dbInst_destroy $driver
            }
            set buffer [odb::dbInst_create $block [$db findMaster [lindex $::buffer_cell 0]] "scan_out_buffer_$index"]
            lassign [instance_centre [lindex $members end]] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm [lindex $::buffer_cell 1]] connect $previous
            [$buffer findITerm [lindex $::buffer_cell 2]] connect $out_net
        }
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }

        puts $handle [format "%-6d %-8s %8d %11d  %s / %s" $index $source [llength $members] [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        incr index
    }
    close $handle

    # A tie left with no load goes
    set unloaded {}
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" &&
                ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set loaded 1 }
        }
        if {!$loaded} { lappend unloaded $inst }
    }
    foreach inst $unloaded {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL"} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
    }

    puts "scan: $flop_total flops in $chain_count chains, [dict size $domains] clock domains"
    puts [exec cat $report_file]
}

# =============================================================================
# Reordering on the clock tree
# =============================================================================

# Loads reached from a net through buffers alone
proc buffered_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Flops of a chain in shift order, from its scan input port
proc chain_members {in_port} {
    set net [[[ord::get_db_block] findBTerm $in_port] getNet]
    set members {}
    while {1} {
        set next ""
        foreach iterm [buffered_loads $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq "" || [llength $members] > 100000} break
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    return $members
}

# Chain tail: the load that the reorder moves onto a chain's new last flop.
# It is the input of the buffer furthest up the path to the scan output whose
# output feeds that path alone, so that a repair buffer that also drives logic
# is never taken for the tail (the first-buffer rule took one in three chains
# of a short-outline trial, and the logic moved with the chain). The path must
# start at the chain's last flop.
proc chain_tail {last out_port} {
    set net [[[ord::get_db_block] findBTerm $out_port] getNet]
    set tail ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        if {$loads + [llength [$net getBTerms]] != 1} break
        set tail $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$tail eq ""} { return "" }
    if {[driving_flop [[$tail findITerm A] getNet]] ne $last} { return "" }
    return [$tail findITerm A]
}

proc early_clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

# Whether one list of numbers sorts ahead of another, element by element
proc key_less {a b} {
    foreach x $a y $b {
        if {$x < $y} { return 1 }
        if {$x > $y} { return 0 }
    }
    return 0
}

# After the tree, each chain keeps its flops and its ports but is reordered
# leaf by leaf. A link between two flops of one leaf holds by itself; a link
# between leaves loses the skew when the next leaf is clocked later. Leaves
# are taken greedily by distance in um plus weight times the lateness in ps
# at the fast corner beyond tolerance, and each leaf's flops by nearest
# neighbour.
#
# The end flops are port registers of scan_in and scan_out, and the port
# leaves (port_leaves.tcl, sourced ahead of this) can move a register's clock
# only within its gating domain. Behind a fine clock gate that domain is the
# gate's own small tree, which cannot bring a late register earlier. Ends
# chosen on the fast corner alone put the scan outputs of chains 14 and 15
# of the base on fine-gated leaves of slot 7 at +43 and +45 ps at the slow
# corner (+26 at the fast one) on the estimate, and one of them,
# g_length[4].literal_limit[2], was +31.4 ps out at the slow corner after
# routing (run 30). So each end takes the leaf nearest the clock's mean at
# the worse of the two corners among those within end_reach of its port's
# side of the chain, leaving out leaves behind a fine gate further than aim
# from the mean; where every leaf within reach is such a one, the nearest
# leaf of the chain that is not. On run 30's placement this gave the two
# chains ends of slot 7 at +17.4 and +15.5 ps.
#
# The last flop must not sample a port or another domain, the first stage of
# a synchronizer as the scan check reads it: run 30 ended chain 0 of the
# short outline on u_stream_input.second_data[496], which samples
# s_axis_tdata. Such a flop at the end trades places with the last flop
# before it that may end the chain.
proc reorder_scan_chains {in_bus out_bus weight tolerance aim report_file} {
    set end_reach 40.0
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set handle [open $report_file w]
    puts $handle [format "%-6s %8s %7s %12s %12s  %-12s %-12s %s" chain flops leaves "later links" "worst ps" \
        "head ps" "tail ps" "tail flop"]

    for {set index 0} {[$block findBTerm "$in_bus\[$index\]"] ne "NULL"} {incr index} {
        set members [chain_members "$in_bus\[$index\]"]
        if {![llength $members]} continue
        set source [clock_source [[lindex $members 0] findITerm CLK]]
        set head [[[lindex $members 0] findITerm SI] getNet]
        set tail [chain_tail [lindex $members end] "$out_bus\[$index\]"]
        if {$tail eq ""} { error "scan: chain $index has no path to $out_bus\[$index\]" }

        # Leaves with their flops, fast arrival, centre, offset from the
        # clock's mean at the worse corner, and branch
        set leaves [dict create]
        foreach inst $members {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        # {flop {clock slow fast}} in ps from the clock's mean, as the port
        # window measures them
        lassign [::port_leaves::offsets $members] offsets
        set arrival [dict create]
        set centre [dict create]
        set offset [dict create]
        set fine [dict create]
        dict for {leaf flops} $leaves {
            set times [lmap inst $flops {early_clock_arrival $inst}]
            dict set arrival $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set sum_x 0
            set sum_y 0
            set sums {0.0 0.0}
            foreach inst $flops {
                lassign [instance_centre $inst] x y
                incr sum_x $x
                incr sum_y $y
                set sums [lmap sum $sums value [lrange [dict get $offsets $inst] 1 2] {expr {$sum + $value}}]
            }
            dict set centre $leaf [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
            dict set offset $leaf [tcl::mathfunc::max {*}[lmap sum $sums {expr {abs($sum) / [llength $flops]}}]]
            lassign [::port_leaves::domain_of [lindex $flops 0]] root levels gate
            dict set fine $leaf [expr {[::port_leaves::branch_kind $gate] eq "fine gate"}]
        }

        set ends {}
        foreach anchor [list [lindex $members 0] [$tail getInst]] {
            lassign [instance_centre $anchor] anchor_x anchor_y
            set best ""
            set best_key {}
            foreach leaf [dict keys $leaves] {
                if {$leaf in $ends} continue
                lassign [dict get $centre $leaf] leaf_x leaf_y
                set distance [expr {(abs($leaf_x - $anchor_x) + abs($leaf_y - $anchor_y)) / double($dbu)}]
                set outside [expr {$distance > $end_reach}]
                set late_gate [expr {[dict get $fine $leaf] && [dict get $offset $leaf] > $aim}]
                set key [list $late_gate $outside [expr {$outside ? $distance : [dict get $offset $leaf]}]]
                if {$best eq "" || [key_less $key $best_key]} {
                    set best $leaf
                    set best_key $key
                }
            }
            lappend ends $best
        }
        lassign $ends first_leaf last_leaf

        # Leaves from the first one, the last one kept for the end
        lassign [instance_centre [lindex $members 0]] x y
        set current ""
        set remaining [dict keys $leaves]
        set ordered {}
        set later 0
        set worst 0.0
        while {[llength $remaining]} {
            set best ""
            set best_cost 0
            foreach leaf $remaining {
                if {$current eq "" && $leaf ne $first_leaf} continue
                if {$leaf eq $last_leaf && [llength $remaining] > 1} continue
                lassign [dict get $centre $leaf] leaf_x leaf_y
                set cost [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
                if {$current ne ""} {
                    set cost [expr {$cost + $weight * max(0.0, [dict get $arrival $leaf] - [dict get $arrival $current] - $tolerance)}]
                }
                if {$best eq "" || $cost < $best_cost} {
                    set best $leaf
                    set best_cost $cost
                }
            }
            if {$current ne ""} {
                set lateness [expr {[dict get $arrival $best] - [dict get $arrival $current]}]
                if {$lateness > $tolerance} { incr later }
                set worst [expr {max($worst, $lateness)}]
            }

            # Flops of the leaf by nearest neighbour
            set flops [dict get $leaves $best]
            while {[llength $flops]} {
                set nearest 0
                set nearest_distance -1
                for {set position 0} {$position < [llength $flops]} {incr position} {
                    lassign [instance_centre [lindex $flops $position]] flop_x flop_y
                    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                    if {$nearest_distance < 0 || $distance < $nearest_distance} {
                        set nearest $position
                        set nearest_distance $distance
                    }
                }
                set inst [lindex $flops $nearest]
                set flops [lreplace $flops $nearest $nearest]
                lappend ordered $inst
                lassign [instance_centre $inst] x y
            }
            set current $best
            set remaining [lsearch -all -inline -not -exact $remaining $best]
        }
        set ordered [follow_synchronizers $ordered $source]

        # A last flop that samples a port or another domain trades places with
        # the last one before it that may end the chain, unless that one is
        # the second stage just behind its own first stage
        set last [lindex $ordered end]
        if {[samples_outside $last $source]} {
            set swapped ""
            for {set position [expr {[llength $ordered] - 2}]} {$position >= 0} {incr position -1} {
                set inst [lindex $ordered $position]
                if {[samples_outside $inst $source]} continue
                if {$position > 0 && [driving_flop [[$inst findITerm D] getNet]] eq [lindex $ordered $position-1] &&
                    [samples_outside [lindex $ordered $position-1] $source]} continue
                set ordered [lreplace $ordered $position $position $last]
                lset ordered end $inst
                set swapped $inst
                break
            }
            if {$swapped eq ""} { error "scan: every flop of chain $index samples a port or another domain" }
            puts "scan: chain $index ends on [$swapped getName] in place of [$last getName], which samples a port or another domain"
        }

        # Rewiring; the tail buffer takes the new last flop
        foreach inst $ordered {
            [$inst findITerm SI] disconnect
        }
        set previous $head
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        $tail disconnect
        $tail connect $previous

        puts $handle [format "%-6d %8d %7d %12d %12.1f  %-12s %-12s %s" $index [llength $ordered] [dict size $leaves] $later $worst \
            [format "%+.1f/%+.1f" {*}[lrange [dict get $offsets [lindex $ordered 0]] 1 2]] \
            [format "%+.1f/%+.1f" {*}[lrange [dict get $offsets [lindex $ordered end]] 1 2]] [[lindex $ordered end] getName]]
    }
    close $handle

    # Buffers left driving nothing go
    set removed 0
    while {1} {
        set idle {}
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
                lappend idle $inst
            }
        }
        if {![llength $idle]} break
        foreach inst $idle {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
        }
    }
    puts "scan: chains reordered by clock leaf, $removed link buffers removed"
    puts [exec cat $report_file]
}
