# -----------------------------------------------------------------------------
# eco.tcl   threshold swaps on the routed design
# -----------------------------------------------------------------------------

# The cells of one function share a footprint and pins in every threshold
# flavour, so swapping a flavour needs no new routing. Hold misses and slew
# over the limit left after the swaps take new cells, routed in incrementally.
source flow/lib/open.tcl

# =============================================================================
# Routed parasitics
# =============================================================================

# Extracted in a session of its own (see extract.tcl), so that this one saves
# the routed wires untouched
set ::env(FLOW_EXTRACT_STAGE) 5_route
exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
    -log $out_dir/logs/5_extract.log flow/lib/extract.tcl >@ stdout 2>@ stderr

open_extracted 5_route $out_dir/5_route.spef
report_stage 5_extracted

source flow/lib/flavour.tcl
source flow/lib/clock_buffer.tcl

# =============================================================================
# Clock leaves
# =============================================================================

# A leaf buffer whose registers see more than eco_clock_slew at the slow
# corner takes the fastest flavour. Clock gates' own clock pins are left out,
# as in the slew figure below.
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} continue
    if {[get_property $pin slew_max_rise] <= $eco_clock_slew} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[string match BUF* $master] && $master ne [flavour_twin $master $fastest]} {
            dict set leaves [get_full_name $cell] [flavour_twin $master $fastest]
        }
    }
}
dict for {name master} $leaves {
    puts "eco: clock leaf $name to $master"
    replace_cell [get_cells $name] $master
}
set worst 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match {ICG*} [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} continue
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
}
puts "eco: worst register clock-pin slew [format %.1f $worst] ps at the slow corner"

# A swap speeds the leaf but cannot shorten its wire. Registers still over
# eco_clock_slew sit too far along it: four of the short outline, 31 um from
# a leaf of 21 registers that the tree stage's estimate read at 46.5 ps, were
# 69.9 ps at the slow corner after the swap and 61.9 ps at TT in sign-off,
# against the specification's 60 ps (run 30). Those of each leaf share a new
# buffer of the leaf's master at their centre, fed from the leaf's own input
# net, so that they stay one stage below it. It is placed and routed in with
# the other new cells below.
set far_clock [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} continue
    if {[get_property $pin slew_max_rise] <= $eco_clock_slew} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq "" || ![string match BUF* [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]]} {
        error "eco: [get_full_name $pin] reads [format %.1f [get_property $pin slew_max_rise]] ps and no buffer drives it"
    }
    dict lappend far_clock [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
}
dict for {leaf pins} $far_clock {
    puts "eco: [llength $pins] registers of $leaf over $eco_clock_slew ps after the swap"
}

proc far_clock_buffer {leaf pins index} {
    set leaf_inst [sta::sta_to_db_inst [get_cells $leaf]]
    set sum_x 0
    set sum_y 0
    set iterms [lmap pin $pins { sta::sta_to_db_pin [get_pins $pin] }]
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    lassign [clock_buffer [$leaf_inst getMaster] eco_clock_$index $x $y [[$leaf_inst findITerm A] getNet]] buffer output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    puts [format "eco: clock buffer eco_clock_%d for %d registers of %s at (%.1f, %.1f) um" $index [llength $iterms] $leaf \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# =============================================================================
# Port window
# =============================================================================

# The tree stage aims the port registers at their clock's mean on the
# placement estimate (port_leaves.tcl), and extraction moves them: on the
# short outline done_toggle read +20.7 ps at FF there, inside port_leaf_aim,
# and +31.8 ps on the routed parasitics, out of the specification's 30 ps
# window (run 31). Here each port register is measured on the routed
# parasitics, one corner to a session (port_window.tcl), as the check and
# sign-off measure it. A leaf buffer whose port registers lie beyond
# eco_port_aim on one side of the mean takes the fastest flavour if they are
# late, the slowest if early. A flavour keeps the footprint and pins, so the
# extracted parasitics stand for the swapped leaf. On run 31's short route,
# done_toggle's leaf in SLVT put it at +27.5 ps at FF and +15.7 ps at SS.
# The port registers are then measured again, and a leaf whose port
# registers' worst offset did not fall, or whose clock pins then pass
# eco_clock_slew, takes its master back. The aim keeps 2 ps for what the
# later cells and routes of this stage move: done_toggle read +31.8 ps at FF
# both on run 31's routed and on its final parasitics. The setup and hold
# steps below see the swapped leaves.
set eco_port_aim 28.0

# Offsets of every port register from its clock's mean at each corner of
# view_corners, in sessions side by side: {name {clock {corner offset ...}}}
proc port_window_offsets {stage spef} {
    global out_dir view_corners
    set saved [array get ::env FLOW_*]
    set ::env(FLOW_THREADS) [expr {max(1, $::env(FLOW_THREADS) / [dict size $view_corners])}]
    set ::env(FLOW_WINDOW_STAGE) $stage
    set ::env(FLOW_WINDOW_SPEF)  $spef
    set sessions {}
    foreach corner [dict keys $view_corners] {
        set list $out_dir/reports/$stage.$corner.window
        file delete $list
        set ::env(FLOW_WINDOW_CORNER) $corner
        set ::env(FLOW_WINDOW_LIST)   $list
        set log $out_dir/logs/$stage.window.$corner
        lappend sessions $corner $list [open |[list [info nameofexecutable] -no_init -no_splash -exit \
            -threads $::env(FLOW_THREADS) -log $log.log flow/lib/port_window.tcl > $log.out 2>@1] w]
    }
    foreach name [array names ::env FLOW_*] { unset ::env($name) }
    array set ::env $saved
    set offsets [dict create]
    foreach {corner list pipe} $sessions {
        close $pipe
        set handle [open $list]
        foreach line [split [string trim [read $handle]] \n] {
            if {![regexp {^(\S+) (\S+) (-?[0-9.]+)$} $line -> name clock offset]} {
                error "eco: unparsed line in $list: $line"
            }
            dict set offsets $name clock $clock
            dict set offsets $name $corner $offset
        }
        close $handle
    }
    dict for {name entry} $offsets {
        if {[dict size $entry] != [dict size $view_corners] + 1} {
            error "eco: $name measured at [expr {[dict size $entry] - 1}] of [dict size $view_corners] corners"
        }
    }
    return $offsets
}

# Worst offset of a register over the corners, with its sign
proc window_worst {entry} {
    set worst 0.0
    dict for {corner offset} $entry {
        if {$corner ne "clock" && abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}

# Port registers of each leaf buffer: {leaf {name ...}}
proc window_leaves {offsets} {
    set leaves [dict create]
    foreach name [dict keys $offsets] {
        set net [get_nets -of_objects [get_pins "$name/CLK"]]
        set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} continue
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $name
    }
    return $leaves
}

proc leaf_worst {offsets names} {
    return [tcl::mathfunc::max 0.0 {*}[lmap name $names { expr {abs([window_worst [dict get $offsets $name]])} }]]
}

proc leaf_clock_slew {leaf} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

proc window_table {handle offsets limit title} {
    global view_corners
    puts $handle $title
    puts $handle [format "  %-60s %-8s %s" register clock [join [lmap corner [dict keys $view_corners] { format %8s $corner }]]]
    set out 0
    foreach name [lsort [dict keys $offsets]] {
        set entry [dict get $offsets $name]
        if {abs([window_worst $entry]) <= $limit} continue
        puts $handle [format "  %-60s %-8s %s" $name [dict get $entry clock] \
            [join [lmap corner [dict keys $view_corners] { format %+8.1f [dict get $entry $corner] }]]]
        incr out
    }
    puts $handle "  $out registers"
}

set window_report [open $out_dir/reports/5_eco_port_window.rpt w]
puts $window_report "# port registers against the clock's mean on the routed parasitics, one corner to a session (port_window.tcl)"
puts $window_report [format "# aim %.1f ps, window %.1f ps" $eco_port_aim $port_window]
# The clock leaves swapped above for slew have moved their registers: on
# run 31's base, the skid registers' leaf in SLVT put them at +21.9 ps at SS,
# from +30.5 ps on the route as it was. So the state of this session is
# measured, not the routed database.
write_db $out_dir/5_eco_window.odb
set window_before [port_window_offsets 5_eco_window $out_dir/5_route.spef]
file delete $out_dir/5_eco_window.odb
window_table $window_report $window_before $eco_port_aim "port registers beyond the aim after the clock leaves' swaps"

set window_leaves [window_leaves $window_before]
set window_swaps [dict create]
dict for {leaf names} $window_leaves {
    set sides {}
    foreach name $names {
        set worst [window_worst [dict get $window_before $name]]
        if {abs($worst) > $eco_port_aim} { lappend sides [expr {$worst > 0 ? "late" : "early"}] }
    }
    set sides [lsort -unique $sides]
    if {![llength $sides]} continue
    set master [get_property [get_lib_cells -of_objects [get_cells $leaf]] name]
    if {[llength $sides] > 1} {
        puts $window_report "  $leaf: port registers late and early beyond the aim, left as it is"
        continue
    }
    if {![string match BUF* $master] || [dict exists $far_clock $leaf]} {
        puts $window_report "  $leaf ($master): not a leaf buffer that the ECO may swap, left as it is"
        continue
    }
    set twin [flavour_twin $master [expr {$sides eq "late" ? $fastest : $slowest}]]
    if {$twin eq $master} {
        puts $window_report "  $leaf: its [llength $names] port registers are $sides, and it is $master already"
        continue
    }
    replace_cell [get_cells $leaf] $twin
    dict set window_swaps $leaf $master
    puts "eco: port window, leaf $leaf of [llength $names] port registers, $sides, to $twin"
}

if {[dict size $window_swaps]} {
    write_db $out_dir/5_eco_port.odb
    set window_after [port_window_offsets 5_eco_port $out_dir/5_route.spef]
    file delete $out_dir/5_eco_port.odb
    dict for {leaf master} $window_swaps {
        set names [dict get $window_leaves $leaf]
        set before [leaf_worst $window_before $names]
        set after [leaf_worst $window_after $names]
        set slew [leaf_clock_slew $leaf]
        if {$after < $before && $slew <= $eco_clock_slew} {
            set verdict "kept"
        } else {
            replace_cell [get_cells $leaf] $master
            set verdict "taken back"
        }
        set line [format "  %s: %s to %s, its %d port registers %.1f to %.1f ps at worst, clock pins %.1f ps at worst, %s" \
            $leaf $master [get_property [get_lib_cells -of_objects [get_cells $leaf]] name] [llength $names] \
            $before $after $slew $verdict]
        puts $window_report $line
        puts "eco: port window, [string trim $line]"
        if {$verdict ne "kept"} { dict unset window_swaps $leaf }
    }
    window_table $window_report $window_after $eco_port_aim "port registers beyond the aim with every swap, before any is taken back"
}
puts $window_report "[dict size $window_swaps] leaves swapped"
close $window_report

# =============================================================================
# Setup
# =============================================================================

set original [swap_setup_paths $eco_setup_margin eco]

# =============================================================================
# Hold
# =============================================================================

# A swapped cell on a path that now misses hold at the fast corner goes back
proc restore_on_hold_misses {} {
    global original
    set restored 0
    foreach name [path_cells [find_timing_paths -path_delay min -scenes fast -sort_by_slack \
                                  -group_path_count 500 -endpoint_path_count 1 -slack_max 0]] {
        if {[dict exists $original $name]} {
            replace_cell [get_cells $name] [dict get $original $name]
            dict unset original $name
            incr restored
        }
    }
    return $restored
}
puts "eco: [restore_on_hold_misses] swapped cells restored for hold; fast hold WNS [corner_slack fast min] ps"

# Cells on a path that still misses hold at the fast corner, flops included,
# take the slowest flavour where the setup through them keeps eco_setup_margin
set slowed 0
foreach name [path_cells [find_timing_paths -path_delay min -scenes fast -sort_by_slack \
                              -group_path_count 500 -endpoint_path_count 1 -slack_max 0]] {
    set cell [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![flavoured $master] || [string match ICG* $master]} continue
    set twin [flavour_twin $master $slowest]
    if {$twin eq $master} continue
    replace_cell $cell $twin
    set setup_slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction==output"] {
        get_property $pin slack_max}]]
    if {$setup_slack < $eco_setup_margin} {
        replace_cell $cell $master
        continue
    }
    puts "eco: $name to $twin for hold"
    incr slowed
}
puts "eco: $slowed cells to $slowest for hold; fast hold WNS [corner_slack fast min] ps, slow setup WNS [corner_slack slow max] ps"

report_stage 5_eco

# =============================================================================
# Hold delay cells and slew buffers
# =============================================================================

# An endpoint that still misses hold at the fast corner gets delay cells ahead
# of it, up to three, while setup through it keeps eco_setup_margin. A pin
# whose extracted slew at its worst corner passes eco_slew_limit gets a buffer
# halfway along the wire from its driver: the repair at global routing reads
# long wires a little fast, and one scan input 144 um from its port buffer
# read 323 ps against 320 (run 19). The flow's extraction equals sign-off's,
# so the limit keeps only a small margin under the specification's 320 ps for
# the new wires' coupling to their neighbours. The new cells are placed and
# routed in by an incremental round (eco_route.tcl), and each round's nets are
# checked in a session of their own, which may send them back for another
# round.
set eco_slew_limit 316
set eco_slew_cell  BUFx4_ASAP7_75t_[lindex $vt_flavours 0]

# Input pins of signal nets over the limit, worst first, each at the worst of
# the loaded corners. Clock pins are the clock leaves' concern above.
proc slew_pins {limit} {
    set found {}
    foreach pin [get_pins -hierarchical * -filter "direction==input"] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $limit || [get_property $pin is_clock]} continue
        lappend found [list [get_full_name $pin] $slew]
    }
    return [lmap entry [lsort -real -decreasing -index 1 $found] { lindex $entry 0 }]
}

# Centre of a cell pin's instance, or of a port's pin shape, in um
proc pin_centre {object is_port} {
    set block [ord::get_db_block]
    if {$is_port} {
        set bbox [[$block findBTerm [get_full_name $object]] getBBox]
    } else {
        set bbox [[sta::sta_to_db_inst [get_cells -of_objects $object]] getBBox]
    }
    return [list [ord::dbu_to_microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]]
}

proc midway_buffer {name cell index} {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver ne ""} {
        lassign [pin_centre $driver 0] x1 y1
    } else {
        lassign [pin_centre [lindex [get_ports -of_objects $net] 0] 1] x1 y1
    }
    lassign [pin_centre $pin 0] x2 y2
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    puts [format "eco: slew buffer at %s, %.1f um from its driver" $name [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
}

# Pins of one net over the limit share a buffer at their centre, which then
# drives them alone. A 72-sink net of the short outline had 43 slow pins, and
# a buffer for each left markers in the incremental route after three rounds
# (run 22).
set eco_group_cell BUFx12_ASAP7_75t_[lindex $vt_flavours 0]

proc group_buffer {names cell index} {
    set pins [get_pins $names]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_centre $pin 0] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $names]}]
    set y [expr {$sum_y / [llength $names]}]
    set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    puts [format "eco: slew buffer for %d pins of %s at (%.1f, %.1f) um" [llength $names] $net $x $y]
}

# Hold as sign-off sees it: each corner and mode in a session of its own
# (corner_timing.tcl), with the parasitics read before the SDC, on the design
# as the swaps above left it, giving each register endpoint under
# eco_signoff_hold_margin with its slack. These sessions alone choose the
# endpoints that take delay cells. This session's own list (fast hold under
# 0 ps with slow and fast loaded, the SDC read before the SPEF) gave 19
# s_axil inputs of the short outline delay cells that none of these sessions
# listed (run 26). The margin covers what the ECO itself moves: on the short
# outline a scan input read +1.27 ps at SS here and -0.42 ps in sign-off
# after the ECO's cells and routes, its data 1.7 ps earlier (record 25).
set eco_signoff_hold_margin 3.0

proc signoff_hold_misses {} {
    global out_dir eco_signoff_hold_margin
    write_db $out_dir/5_eco_swapped.odb
    set results [corner_sessions 5_eco_swapped $out_dir/5_route.spef 5_eco_hold $eco_signoff_hold_margin]
    report_corner_table 5_eco_swapped $results
    set misses [dict create]
    foreach entry $results {
        lassign $entry corner mode
        set list $out_dir/reports/5_eco_hold.$corner.$mode.hold
        set handle [open $list]
        foreach line [split [string trim [read $handle]] \n] {
            if {$line eq ""} continue
            if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
                error "eco: unparsed line in $list: $line"
            }
            if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
                dict set misses $name $slack
            }
        }
        close $handle
    }
    file delete $out_dir/5_eco_swapped.odb
    return $misses
}

proc fast_hold_slack {name} {
    return [get_property [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]] slack]
}

# Each such endpoint takes delay cells until its hold slack at the fast corner,
# where the cells are quickest, has risen by what its worst session reads
# short of eco_signoff_hold_margin, up to three cells, while its setup keeps
# eco_setup_margin. The new cells' nets have no extracted parasitics, and with
# none the wire up to the first cell dropped out of the path: three cells at
# the end of a scan input's 29 ps wire took its fast slack from 1.15 to
# 1.04 ps (record 26), so an endpoint could take three cells where sign-off
# needed fewer. So the cells are judged on the placement
# estimate, which gives every new and changed net its wire: the gain of each
# cell is the rise of the endpoint's fast hold slack on the estimate, and its
# setup cost the fall of its setup slack there, against the extracted figures
# read before. Each cell is placed at its endpoint's pin.
file delete $out_dir/reports/5_eco_hold_cells.rpt
set signoff_misses [signoff_hold_misses]
set signoff_setup [dict create]
dict for {name slack} $signoff_misses {
    dict set signoff_setup $name [get_property [get_pins $name] slack_max]
    puts [format "eco: sign-off's sessions read hold at %s %.2f ps, this one %.2f ps at the fast corner" \
        $name $slack [fast_hold_slack $name]]
}

set eco_hold_cell HB1xp67_ASAP7_75t_[lindex $vt_flavours 0]

# Cells added ahead of an endpoint until its estimated fast hold slack has
# risen by need ps; returns the count and the rise
proc add_delay_cells {name need setup} {
    global added eco_hold_cell eco_setup_margin
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { error "eco: no location for $name" }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set start_hold [fast_hold_slack $name]
    set start_setup [get_property $pin slack_max]
    set count 0
    while {$count < 3 && [fast_hold_slack $name] - $start_hold < $need} {
        incr added
        incr count
        insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -location $location \
            -buffer_name eco_hold_$added -net_name eco_hold_net_$added
        if {$setup - ($start_setup - [get_property $pin slack_max]) < $eco_setup_margin} {
            puts "eco: setup at $name under eco_setup_margin after its delay cell"
            break
        }
    }
    return [list $count [expr {[fast_hold_slack $name] - $start_hold}]]
}

set slewed [slew_pins $eco_slew_limit]
puts "eco: [dict size $signoff_misses] hold endpoints in sign-off's sessions, [llength $slewed] pins over $eco_slew_limit ps of slew"
set added 0
if {[dict size $signoff_misses] || [llength $slewed] || [dict size $far_clock]} {
    source flow/lib/eco_route.tcl
    eco_route_begin
    set index 0
    dict for {leaf pins} $far_clock {
        far_clock_buffer $leaf $pins [incr index]
        incr added
    }
    estimate_parasitics -placement
    set handle [open $out_dir/reports/5_eco_hold_cells.rpt w]
    puts $handle "# endpoint, worst hold of sign-off's sessions (ps), rise needed, cells, rise on the placement estimate (ps)"
    puts $handle [format "# margin %.2f" $eco_signoff_hold_margin]
    dict for {name slack} $signoff_misses {
        set need [expr {$eco_signoff_hold_margin - $slack}]
        lassign [add_delay_cells $name $need [dict get $signoff_setup $name]] count rise
        puts $handle [format "%s %.2f %.2f %d %.2f" $name $slack $need $count $rise]
        puts [format "eco: %s took %d delay cells, fast hold up %.2f ps on the estimate against %.2f ps needed" \
            $name $count $rise $need]
    }
    close $handle
    puts "eco: $added delay cells at [dict size $signoff_misses] hold endpoints"
    set by_net [dict create]
    foreach name $slewed {
        dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $name]]] $name
    }
    set index 0
    dict for {net names} $by_net {
        if {[llength $names] == 1} {
            midway_buffer [lindex $names 0] $eco_slew_cell [incr index]
        } else {
            group_buffer $names $eco_group_cell [incr index]
        }
        incr added
    }
    eco_route_finish 5_eco
    # On the placement estimate; the sign-off figures come from finish.tcl
    report_stage 5_eco_hold
}
save_stage 5_eco

# Each round reroutes the nets in the check's markers, with their neighbours
# held, up to eco_rounds. A marker can move to a neighbour and take one more
# net with it before it clears: the base outline's ECO left 2, then 3 nets,
# then none (run 22), and the short outline's trial 8, 4, 2, then none
# (record 24), where a limit of three rounds had stopped the stage.
set eco_rounds 8
file delete $out_dir/5_eco.guards
for {set round 1} {$added} {incr round} {
    set ::env(FLOW_ECO_STEP) check
    exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
        -log $out_dir/logs/5_eco_check$round.log flow/lib/eco_round.tcl >@ stdout 2>@ stderr
    if {[file size $out_dir/5_eco.recheck] == 0} break
    if {$round == $eco_rounds} {
        error "eco: nets still in check markers after $eco_rounds rounds"
    }
    set ::env(FLOW_ECO_STEP) route
    exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
        -log $out_dir/logs/5_eco_route$round.log flow/lib/eco_round.tcl >@ stdout 2>@ stderr
}
