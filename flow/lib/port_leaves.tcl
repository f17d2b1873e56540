# -----------------------------------------------------------------------------
# port_leaves.tcl   port registers onto leaves of their own, at the clock's mean
# -----------------------------------------------------------------------------

# The specification's port window puts every register at a data port within
# 30 ps of its clock's mean arrival at every corner. The tree builder balances
# each gated branch to the slowest one, and the ungated clk_core branch sat
# behind nine delay buffers with its 277 registers from -16 to +56 ps around
# the mean (run 16), port registers at both ends. Moving a whole branch moves
# its early and late port registers together, and moving one register to a
# net up its own branch overshoots by a buffer stage (run 15).
#
# Here the port registers out of port_leaf_aim at either corner, in groups of
# one leaf and one side of the mean, are given a leaf buffer of their own at
# their centre. It is fed from the net of their gating domain (the tree below
# their clock gate, or below the clock port for ungated registers), within
# port_leaf_reach of them, whose arrival plus the leaf's own stage comes
# nearest the clock's mean at the slow and the fast corner together: the late
# ones are fed from earlier in the tree, the early ones from later. The port
# registers are then measured again on the estimate. A pass that leaves the
# worst port register at either corner further out, or more port registers
# out of the aim, is taken back, since each new leaf loads its feed and moves
# the registers already there (run 15 moved 113 out of the window that way).

source scripts/port_registers.tcl

namespace eval ::port_leaves {
    variable log {}
}

# Every arrival here is the clock_arrival namespace's: midway between early
# and late, in seconds, per corner of the session
proc ::port_leaves::pin_of {inst term} {
    return [get_pins "[$inst getName]/$term"]
}

proc ::port_leaves::pin_arrival {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock]} { return "" }
    return [dict get $found $clock]
}

proc ::port_leaves::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::port_leaves::driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc ::port_leaves::is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The root net of a register's gating domain, through tree buffers only: a
# clock gate's output, or the clock port's net. The levels are the buffers
# between it and the register.
proc ::port_leaves::domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set levels 0} {$levels < 64} {incr levels} {
        set driver [driver_inst $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return [list $net $levels $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "port_leaves: no domain root above [$inst getName]"
}

proc ::port_leaves::branch_kind {driver} {
    if {$driver eq ""} { return "ungated" }
    if {[string match *u_gate*.u_icg [$driver getName]]} { return "unit gate" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return "fine gate" }
    return "other"
}

# Nets of a domain: its root and every net below it through buffers, each
# with its load pins as {iterm x y}
proc ::port_leaves::domain_nets {root} {
    set nets [dict create]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets $net]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            lassign [centre $inst] x y
            lappend loads [list $iterm $x $y]
            if {[is_buffer $inst]} {
                set below [[$inst findITerm Y] getNet]
                if {$below ne "NULL"} { lappend queue $below }
            }
        }
        dict set nets $net $loads
    }
    return $nets
}

# Offsets in ps of each port register from its clock's mean, slow and fast:
# {inst {clock slow fast}}
proc ::port_leaves::offsets {registers} {
    set means [dict create]
    set pins [dict create]
    foreach clock {clk_core clk_cfg} {
        lassign [::clock_arrival::measure $clock] name clock_pins clock_means
        dict set means $clock $clock_means
        dict set pins $clock $clock_pins
    }
    set found [dict create]
    foreach inst $registers {
        set pin [pin_of $inst CLK]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        if {![dict exists $pins $clock $pin]} continue
        set times [dict get $pins $clock $pin]
        set mean [dict get $means $clock]
        dict set found $inst [list $clock \
            [expr {1e12 * ([dict get $times slow] - [dict get $mean slow])}] \
            [expr {1e12 * ([dict get $times fast] - [dict get $mean fast])}]]
    }
    return [list $found $means]
}

proc ::port_leaves::worst {entry} {
    lassign $entry clock slow fast
    return [expr {max(abs($slow), abs($fast))}]
}

# Worst offset and the count beyond limit, over all port registers
proc ::port_leaves::summary {found limit} {
    set worst 0.0
    set out 0
    dict for {inst entry} $found {
        set value [worst $entry]
        set worst [expr {max($worst, $value)}]
        if {$value > $limit} { incr out }
    }
    return [list $worst $out]
}

proc ::port_leaves::say {line} {
    variable log
    lappend log $line
    puts "clock: $line"
}

# Registers out of limit, with their branch, leaf and levels
proc ::port_leaves::table {found limit title} {
    say $title
    say [format "  %-52s %-8s %-9s %-34s %6s %8s %8s" register clock branch leaf levels "slow ps" "fast ps"]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $found]] {
        set entry [dict get $found $inst]
        if {[worst $entry] <= $limit} continue
        lassign $entry clock slow fast
        lassign [domain_of $inst] root levels gate
        set leaf [driver_inst [[$inst findITerm CLK] getNet]]
        set leaf_name [expr {$leaf eq "" ? "(port)" : [$leaf getName]}]
        say [format "  %-52s %-8s %-9s %-34s %6d %+8.1f %+8.1f" [$inst getName] $clock \
                 [branch_kind $gate] $leaf_name $levels $slow $fast]
    }
}

# Stage of a leaf buffer in seconds per corner: its registers' mean arrival
# less the arrival at its input
proc ::port_leaves::leaf_stage {leaf clock} {
    set input [pin_arrival [pin_of $leaf A] $clock]
    if {$input eq ""} { return "" }
    set sums [dict create slow 0.0 fast 0.0]
    set count 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set times [pin_arrival [pin_of [$iterm getInst] CLK] $clock]
        if {$times eq ""} continue
        foreach corner {slow fast} { dict set sums $corner [expr {[dict get $sums $corner] + [dict get $times $corner]}] }
        incr count
    }
    if {!$count} { return "" }
    return [dict map {corner sum} $sums { expr {$sum / $count - [dict get $input $corner]} }]
}

# One pass: a leaf for each group of registers beyond aim. Returns the new
# leaves as {leaf {iterm old_net ...}}.
#
# A new leaf drives only its few registers, close by, so its stage is shorter
# than that of the leaf that they leave: predicted with the old leaf's stage,
# four late registers of the short outline moved onto a leaf fed from the
# clk_core root net read +13.2 ps, and -24.8 ps on the same estimate once
# placed (run 30), so the feed was chosen on a stage 38 ps too long. Each new
# leaf is therefore first placed on the net above its old leaf, the estimate
# is run once for all of them, and each feed is then chosen on the new leaf's
# own stage. A leaf for which no feed comes nearer the mean is taken out.
proc ::port_leaves::pass {registers found means aim reach index_name} {
    upvar 1 $index_name index
    set block [ord::get_db_block]

    # Groups: one leaf net and one side of the mean
    set groups [dict create]
    dict for {inst entry} $found {
        if {[worst $entry] <= $aim} continue
        lassign $entry clock slow fast
        set side [expr {$slow + $fast > 0 ? "late" : "early"}]
        dict lappend groups [list [[$inst findITerm CLK] getNet] $side $clock] $inst
    }

    # Each group onto a leaf of its own at its centre, fed from above its old leaf
    set made [dict create]
    set placed {}
    dict for {key members} $groups {
        lassign $key net side clock
        set leaf [driver_inst $net]
        if {$leaf eq "" || ![is_buffer $leaf]} {
            say [format "  %d %s registers on %s: no leaf buffer to copy" [llength $members] $side [$net getName]]
            continue
        }
        set sum_x 0
        set sum_y 0
        set now 0.0
        foreach inst $members {
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
            set now [expr {max($now, [worst [dict get $found $inst]])}]
        }
        set cx [expr {$sum_x / [llength $members]}]
        set cy [expr {$sum_y / [llength $members]}]

        set name "clock_port_leaf_$index"
        incr index
        lassign [clock_buffer [$leaf getMaster] $name $cx $cy [[$leaf findITerm A] getNet]] buffer output
        set moved {}
        foreach inst $members {
            set iterm [$inst findITerm CLK]
            lappend moved $iterm $net
            $iterm disconnect
            $iterm connect $output
        }
        dict set made $buffer $moved
        lappend placed [list $buffer $net $side $clock $members $cx $cy $now]
    }
    if {![llength $placed]} { return $made }

    # The arrivals are read off the timing graph, which measure brings up to
    # date, with the means that the new leaves leave
    estimate_parasitics -placement
    foreach clock [dict keys $means] {
        lassign [::clock_arrival::measure $clock] name pins clock_means
        dict set means $clock $clock_means
    }

    # The stage of each new leaf, then its feed: the net of the registers'
    # gating domain within reach whose arrival plus that stage comes nearest
    # the clock's mean at both corners
    set domains [dict create]
    set feeds [dict create]
    foreach entry $placed {
        lassign $entry buffer net side clock members cx cy now
        set stage [leaf_stage $buffer $clock]
        set best ""
        set best_cost $now
        if {$stage ne ""} {
            set clock_means [dict get $means $clock]
            lassign [domain_of [lindex $members 0]] root levels gate
            if {![dict exists $domains $root]} { dict set domains $root [domain_nets $root] }
            dict for {feed loads} [dict get $domains $root] {
                # A new leaf is fed from the tree, never from another new leaf
                if {$feed eq $net} continue
                set feed_driver [driver_inst $feed]
                if {$feed_driver ne "" && [string match clock_port_leaf_* [$feed_driver getName]]} continue
                set nearest ""
                set nearest_distance 0
                foreach load $loads {
                    lassign $load iterm x y
                    if {[$iterm getInst] eq $buffer} continue
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$nearest eq "" || $distance < $nearest_distance} {
                        set nearest $iterm
                        set nearest_distance $distance
                    }
                }
                if {$nearest eq "" || $nearest_distance > $reach} continue
                set times [pin_arrival [pin_of [$nearest getInst] [[$nearest getMTerm] getName]] $clock]
                if {$times eq ""} continue
                set cost 0.0
                foreach corner {slow fast} {
                    set predicted [expr {[dict get $times $corner] + [dict get $stage $corner]}]
                    set cost [expr {max($cost, 1e12 * abs($predicted - [dict get $clock_means $corner]))}]
                }
                if {$cost < $best_cost - 2.0} {
                    set best $feed
                    set best_cost $cost
                }
            }
        }
        if {$best eq ""} {
            say [format "  %d %s registers on %s: no feed within reach brings them nearer than %.1f ps" \
                     [llength $members] $side [$net getName] $now]
            undo [dict create $buffer [dict get $made $buffer]]
            dict unset made $buffer
            continue
        }
        dict set feeds $buffer $best
        say [format "  %s: %d %s registers from %s, fed from %s, stage %.1f/%.1f ps, %.1f ps predicted (%.1f ps before)" \
                 [$buffer getName] [llength $members] $side [$net getName] [$best getName] \
                 [expr {1e12 * [dict get $stage slow]}] [expr {1e12 * [dict get $stage fast]}] $best_cost $now]
    }
    dict for {buffer feed} $feeds {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $feed
    }
    return $made
}

proc ::port_leaves::undo {made} {
    set block [ord::get_db_block]
    dict for {buffer moved} $made {
        set output [[$buffer findITerm Y] getNet]
        foreach {iterm net} $moved {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# Up to passes passes; reach in um. After each pass the port registers are
# measured again on the estimate, and a new leaf whose own registers did not
# come nearer the mean is taken back. The pass stands only if it leaves fewer
# port registers out of the window, or as many with less excess over it,
# since each new leaf loads its feed and moves the registers already there.
# Writes the registers out of the window before and after, and every pass,
# to report.
proc ::port_leaves::excess {found window} {
    set out 0
    set sum 0.0
    dict for {inst entry} $found {
        set value [worst $entry]
        if {$value > $window} {
            incr out
            set sum [expr {$sum + $value - $window}]
        }
    }
    return [list $out $sum]
}

proc port_leaves {aim reach window passes report} {
    variable ::port_leaves::log
    set ::port_leaves::log {}
    set block [ord::get_db_block]
    set registers [dict keys [port_registers $block]]
    set reach [expr {round($reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    lassign [::port_leaves::offsets $registers] found means
    set start [::port_leaves::summary $found $window]
    ::port_leaves::say [format "port leaves: %d port registers, worst %.1f ps, %d out of the %.0f ps window, %d beyond the %.0f ps aim" \
        [dict size $found] [lindex $start 0] [lindex $start 1] $window \
        [lindex [::port_leaves::summary $found $aim] 1] $aim]
    ::port_leaves::table $found $window "port registers out of the window before the port leaves"

    set index 0
    set kept 0
    for {set round 1} {$round <= $passes} {incr round} {
        if {[lindex [::port_leaves::summary $found $aim] 1] == 0} break
        ::port_leaves::say "pass $round"
        set made [::port_leaves::pass $registers $found $means $aim $reach index]
        if {![dict size $made]} break
        estimate_parasitics -placement
        lassign [::port_leaves::offsets $registers] next next_means

        # Leaves whose registers did not gain go back
        set worse [dict create]
        dict for {buffer moved} $made {
            set before 0.0
            set after 0.0
            foreach {iterm net} $moved {
                set inst [$iterm getInst]
                set before [expr {max($before, [::port_leaves::worst [dict get $found $inst]])}]
                set after  [expr {max($after,  [::port_leaves::worst [dict get $next $inst]])}]
            }
            if {$after >= $before} {
                ::port_leaves::say [format "  %s taken back: its registers %.1f to %.1f ps" [$buffer getName] $before $after]
                dict set worse $buffer $moved
            }
        }
        if {[dict size $worse]} {
            ::port_leaves::undo $worse
            foreach buffer [dict keys $worse] { dict unset made $buffer }
            estimate_parasitics -placement
            lassign [::port_leaves::offsets $registers] next next_means
        }

        lassign [::port_leaves::excess $found $window] out_before sum_before
        lassign [::port_leaves::excess $next $window] out_after sum_after
        ::port_leaves::say [format "  pass %d: %d leaves, worst %.1f to %.1f ps, %d to %d out of the window (excess %.1f to %.1f ps), %d to %d beyond the aim" \
            $round [dict size $made] [lindex [::port_leaves::summary $found $window] 0] [lindex [::port_leaves::summary $next $window] 0] \
            $out_before $out_after $sum_before $sum_after \
            [lindex [::port_leaves::summary $found $aim] 1] [lindex [::port_leaves::summary $next $aim] 1]]
        if {![dict size $made]} break
        if {$out_after > $out_before || ($out_after == $out_before && $sum_after >= $sum_before)} {
            ::port_leaves::undo $made
            estimate_parasitics -placement
            ::port_leaves::say "  pass $round taken back"
            break
        }
        incr kept [dict size $made]
        set found $next
        set means $next_means
    }

    set end [::port_leaves::summary $found $window]
    ::port_leaves::say [format "port leaves: %d kept, worst %.1f to %.1f ps, %d to %d out of the window" \
        $kept [lindex $start 0] [lindex $end 0] [lindex $start 1] [lindex $end 1]]
    ::port_leaves::table $found $window "port registers out of the window after the port leaves"
    set handle [open $report w]
    puts $handle [join $::port_leaves::log \n]
    close $handle
}
