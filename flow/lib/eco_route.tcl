# -----------------------------------------------------------------------------
# eco_route.tcl   incremental placement and routing of an ECO
# -----------------------------------------------------------------------------

# A round on a routed database: eco_route_begin, the edits, eco_route_finish
# and save. Then eco_check_drc in a new session on the saved database, and
# while it names nets, another round with no edits that routes those nets.
#
# No session here may run extract_parasitics. Extraction re-encodes every
# wire of the block in memory and does not keep its geometry, so a detailed
# route after it starts from a damaged layout. Parasitics for the edits come
# from a SPEF written in a session of its own (extract.tcl).

# Growth in um of a check marker's area into a guard: the corner spacing of
# M3, so that a new wire keeps that spacing plus the layer's own from the
# place of the marker
set eco_guard_margin 0.02

# =============================================================================
# Start of a round
# =============================================================================

proc eco_route_begin {} {
    global eco_cells eco_nets signal_layers clock_layers
    set block [ord::get_db_block]

    # Fill from finish.tcl would block the new cells
    remove_fillers

    # Layers and adjustment of route.tcl. Without them the nets routed again
    # may take M1, M8 and M9 and clock nets may leave M5 to M7.
    set_routing_layers -signal [join $signal_layers -] -clock M5-[lindex $clock_layers end]
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25

    # Placement and connections before the edits
    set eco_cells [dict create]
    foreach inst [$block getInsts] {
        dict set eco_cells [$inst getName] [eco_cell_state $inst]
    }
    set eco_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set eco_nets [$net getName] [eco_net_terms $net]
    }

    global_route -start_incremental
}

proc eco_cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc eco_net_terms {net} {
    set terms [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

# Length and entry count of a net's wire, empty without one
proc eco_wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    return [list [$wire length] [$wire count]]
}

# =============================================================================
# Held wires
# =============================================================================

# With old wires in place the router runs its incremental mode over the whole
# block, and on this block it passed 16 GB within the first tenth of its first
# pass, also with only about 6,000 nets left in place. So for the route, each
# net that keeps its wires is made special and given a copy of them as
# special shapes, which the router holds fixed but does not check every rule
# against (see eco_check_drc). The router deletes the wires of every net that
# it did not route, so the net's own wire is detached meanwhile and attached
# again after the route, in place of the copy. The router also rejects guides
# on a special net (DRT-0218), so they are set aside too.
proc eco_hold_wires {changed} {
    global eco_guides eco_wires
    set block [ord::get_db_block]
    set eco_guides [dict create]
    set eco_wires [dict create]
    set held {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy [odb::dbSWire_create $net ROUTED]

        # Segments with their end extensions, and vias
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    odb::dbSBox_create $copy $via {*}[$shape getViaXY] NONE
                } else {
                    odb::dbSBox_create $copy [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }

        # Patches, which the path iterator skips. A patch is stored as four
        # offsets from the point before it.
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
            } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                set id [$decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] x1 y1 x2 y2
                odb::dbSBox_create $copy [$decoder getLayer] \
                    [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
            }
        }

        dict set eco_guides $net [lmap guide [$net getGuides] {
            list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isJumper] [$guide isConnectedToTerm]
        }]
        $net clearGuides
        dict set eco_wires $net $wire
        $wire detach
        $net setSpecial
        lappend held $net
    }
    return $held
}

proc eco_release_wires {nets} {
    global eco_guides eco_wires
    foreach net $nets {
        foreach copy [$net getSWires] {
            odb::dbSWire_destroy $copy
        }
        $net clearSpecial
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        [dict get $eco_wires $net] attach $net
        foreach saved [dict get $eco_guides $net] {
            lassign $saved layer via_layer box congested jumper to_term
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
    }
}

# =============================================================================
# Pin access
# =============================================================================

# New cells have no pin access stored, the old ones keep that of the first
# route, and on such a mix the router's writer stops with signal 11 in
# dbITerm::setAccessPoint after the route has finished. All stored pin access
# is cleared, so the router computes it afresh for every cell.
proc eco_clear_pin_access {} {
    set block [ord::get_db_block]
    set masters [dict create]
    set slots 0
    foreach inst [$block getInsts] {
        set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot < $slots} {incr slot} {
                    $mpin clearPinAccess $slot
                }
            }
        }
    }

    # Clearing the masters frees their points, so the block's list is read after
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
}

# =============================================================================
# End of a round
# =============================================================================

# Nets named in extra are routed again too. Guards are boxes of the checks'
# markers (layer and um, see eco_guard_boxes), kept as routing obstructions
# for the detailed route alone. The nets with new wires are listed in
# tag.nets for eco_check_drc, and their number is returned.
proc eco_route_finish {tag {extra {}} {guards {}}} {
    global eco_cells eco_nets out_dir
    set block [ord::get_db_block]

    # Legalization. Cells that kept their master are locked, so only new and
    # resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $eco_cells $name]} continue
        if {[lindex [dict get $eco_cells $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Nets to route again
    set changed [dict create]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $eco_cells $name] && [dict get $eco_cells $name] eq [eco_cell_state $inst]} continue
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set changed [$net getName] $net
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $eco_nets $name] || [dict get $eco_nets $name] ne [eco_net_terms $net]} {
            dict set changed $name $net
        }
    }

    # The resizer and the global router drop the wires of some of these nets
    # themselves. Every one of them goes, so that no old wire ends on a pin
    # that has moved.
    set destroyed 0
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    foreach name $extra {
        set net [$block findNet $name]
        dict set changed $name $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "$tag: [dict size $changed] nets on $moved new, resized or moved cells or named, $destroyed wires removed"

    global_route -end_incremental -congestion_report_file $out_dir/reports/$tag.congestion.rpt

    # Detailed routing
    set before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set before [$net getName] [eco_wire_signature $net] }
    }

    set held [eco_hold_wires $changed]
    puts "$tag: [llength $held] nets held fixed for the route"
    eco_clear_pin_access
    set obstructions [eco_guard_obstructions $guards]

    # The router can stop with DRT-1231, a pin without an access point, on a
    # net that the edits did not touch but that runs beside a new cell. That
    # net is released, loses its wire, keeps its guides, and the route is run
    # again.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $out_dir/reports/$tag.drc.rpt -droute_end_iter 64 -verbose 1} message]} {
            break
        }
        set stopped [eco_nets_in_message $message]
        if {$attempt == 3 || ![string match *1231* $message] || ![llength $stopped]} {
            eco_remove_obstructions $obstructions
            eco_release_wires $held
            error $message
        }
        foreach net $stopped {
            if {$net in $held} {
                eco_release_wires [list $net]
                set held [lsearch -all -inline -exact -not $held $net]
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "$tag: [$net getName] routed again after DRT-1231"
        }
    }
    eco_remove_obstructions $obstructions
    eco_release_wires $held

    # A held net must come back with exactly its old wire
    set held_names [dict create]
    foreach net $held {
        dict set held_names [$net getName] 1
    }
    set rerouted {}
    set damaged 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [eco_wire_signature $net]} continue
        if {[dict exists $held_names $name]} {
            incr damaged
        } else {
            lappend rerouted $name
        }
    }
    if {$damaged} {
        error "$tag: $damaged held nets lost or changed their wires"
    }
    set handle [open $out_dir/$tag.nets w]
    puts $handle [join $rerouted \n]
    close $handle
    puts "$tag: [detailed_route_num_drvs] violations, [llength $rerouted] nets with new wires"
    return [llength $rerouted]
}

# Nets named in a router message, directly or by one of their pins. The
# database keeps brackets in names escaped, and the message may not.
proc eco_nets_in_message {message} {
    set block [ord::get_db_block]
    set nets {}
    foreach word [regexp -all -inline {[^\s,;()']+} $message] {
        set word [string trimright $word .]
        set plain [string map {\\ {}} $word]
        foreach name [list $word [string map {[ \\[ ] \\]} $plain]] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $name]
                if {$iterm ne "NULL"} { set net [$iterm getNet] }
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# =============================================================================
# Check of the nets routed again
# =============================================================================

# The router does not mark every rule against the held special shapes: corner
# spacing between a new wire and a held one came out of the route unmarked.
# This check runs in a session of its own on the saved database, around the
# pins of each net in tag.nets. A bare drt::check_drc also marks false
# violations at the edges of its tiles, so each marker is looked for again in
# a window centred on it.
#
# Returns the nets to route again in the next round: of each marker that
# remains and touches a net routed again, that net. Its other net is held
# again, since rerouting it too moved the marker from neighbour to
# neighbour along two long nets for eight rounds (run 28, short outline).
# As the router did not see the marker, it lays the same wire again (trial
# of record 28), so the marker's area, grown by eco_guard_margin, is left in
# eco_guard_boxes as a guard for the next route (eco_guard_obstructions).
#
# A marker on the layers of pin access (M1, M2 and their cuts) takes no
# guard and routes both its nets again, as before: a guard there can cover
# the access of the net to be routed, and on a trial of run 28's short
# outline two M2 guards left the router with shorts it could not remove,
# where rerouting both nets had cleared the same M2 markers in one round.
proc eco_check_drc {tag} {
    global out_dir eco_guard_boxes eco_guard_margin
    set eco_guard_boxes {}
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set handle [open $out_dir/$tag.nets]
    set names [split [string trim [read $handle]] \n]
    close $handle

    set margin [expr {2 * $dbu}]
    set markers [dict create]
    foreach name $names {
        set xs {}
        set ys {}
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
        }
        set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
        foreach marker [eco_drc_markers $tag $window] {
            foreach source [lindex $marker 1] {
                if {$source in $names} {
                    dict set markers $marker 1
                }
            }
        }
    }

    set nets {}
    foreach marker [dict keys $markers] {
        lassign $marker type sources area
        lassign $area x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {($y1 + $y2) / 2.0}]
        set window [lmap value [list [expr {$x - 3}] [expr {$y - 3}] [expr {$x + 3}] [expr {$y + 3}]] {
            expr {round($value * $dbu)}
        }]
        if {$marker ni [eco_drc_markers $tag $window]} {
            puts "$tag: $type between $sources at $area is a tile-edge marker"
            continue
        }
        set layer [lindex $marker 3]
        set pin_layer [expr {$layer in {M1 V0 V1 M2 V2} || [[ord::get_db_tech] findLayer $layer] eq "NULL"}]
        puts "$tag: $type on $layer between $sources at $area"
        foreach source $sources {
            if {($source in $names || $pin_layer) && $source ni $nets} { lappend nets $source }
        }
        if {!$pin_layer} {
            lappend eco_guard_boxes [list $layer {*}[lmap value $area sign {-1 -1 1 1} {
                format %.4f [expr {$value + $sign * $eco_guard_margin}]
            }]]
        }
    }
    return $nets
}

# Routing obstructions on the guards' boxes, returned for eco_remove_obstructions
proc eco_guard_obstructions {guards} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set obstructions {}
    foreach guard $guards {
        lassign $guard layer x1 y1 x2 y2
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    }
    if {[llength $guards]} { puts "eco: [llength $guards] guards over earlier check markers" }
    return $obstructions
}

proc eco_remove_obstructions {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}

# Markers of drt::check_drc in a window (database units), each as its type,
# nets, area in um and layer
proc eco_drc_markers {tag window} {
    global out_dir
    set report $out_dir/reports/$tag.check_drc.rpt
    drt::check_drc -box $window -output_file $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers {}
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        set nets [lsort [lmap source [split [string trim $sources]] {
            if {![string match net:* $source]} continue
            string range $source 4 end
        }]]
        lappend markers [list [string trim $type] $nets [list $x1 $y1 $x2 $y2] $layer]
    }
    set reported [regexp -all {violation type:} $text]
    if {[llength $markers] != $reported} {
        error "$tag: $reported markers in $report, [llength $markers] read"
    }
    return $markers
}
