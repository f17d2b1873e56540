# -----------------------------------------------------------------------------
# tile_decode.tcl   reference decoder from stream beats to symbol beats
# -----------------------------------------------------------------------------

# This reads the packed stream again with its own lane reservoirs, code tables
# and checks, so that it shares no schedule with the packer.  A slot word is
# {flag, end, error, valid, dist, lane[4:0], symbol[8:0], extra[12:0]}.

namespace eval decoder {
    variable slots 8
    variable lanes 32
    variable length_extra {0 0 0 0 0 0 0 0 1 1 1 1 2 2 2 2 3 3 3 3 4 4 4 4 5 5 5 5 0}
    variable dist_extra   {0 0 0 0 1 1 2 2 3 3 4 4 5 5 6 6 7 7 8 8 9 9 10 10 11 11 12 12 13 13}
    variable order        {16 17 18 0 8 7 9 6 10 5 11 4 12 3 13 2 14 1 15}
}

# ----------------------------------------------------------------------------
# Lane reservoirs
# ----------------------------------------------------------------------------

proc decoder::take {lane} {
    variable reservoir
    variable real
    variable words
    variable pointer
    if {$pointer < [llength $words]} {
        if {$real($lane) != [string length $reservoir($lane)]} {
            error "lane $lane holds bits from past the tile"
        }
        append reservoir($lane) [string reverse [format %032b [lindex $words $pointer]]]
        incr real($lane) 32
    } else {
        append reservoir($lane) [string repeat 0 32]
    }
    incr pointer
}

proc decoder::stop {cause} {
    return -code error -errorcode [list DECODER $cause] "tile stops with cause $cause"
}

proc decoder::consume {lane count} {
    variable reservoir
    variable real
    set held [string length $reservoir($lane)]
    if {$held < 32 || $held > 63} {
        error "lane $lane holds $held bits before a consumption"
    }
    if {$count > $real($lane)} {
        stop 6
    }
    set reservoir($lane) [string range $reservoir($lane) $count end]
    incr real($lane) [expr {-$count}]
    if {[string length $reservoir($lane)] < 32} {
        take $lane
    }
}

proc decoder::peek {lane start count} {
    variable reservoir
    if {$count == 0} {
        return 0
    }
    set bits [string range $reservoir($lane) $start [expr {$start + $count - 1}]]
    scan [string reverse $bits] %b value
    return $value
}

proc decoder::read {lane count} {
    set value [peek $lane 0 $count]
    consume $lane $count
    return $value
}

# ----------------------------------------------------------------------------
# Code tables
# ----------------------------------------------------------------------------

# counts, sorted symbols, unused code space at 15 bits (negative if over)
proc decoder::build {lengths} {
    set counts [lrepeat 16 0]
    foreach length $lengths {
        lset counts $length [expr {[lindex $counts $length] + 1}]
    }
    lset counts 0 0
    set symbols {}
    for {set length 1} {$length <= 15} {incr length} {
        set symbol 0
        foreach value $lengths {
            if {$value == $length} {
                lappend symbols $symbol
            }
            incr symbol
        }
    }
    set space 1
    set over 0
    for {set length 1} {$length <= 15} {incr length} {
        set space [expr {2 * $space - [lindex $counts $length]}]
        if {$space < 0} {
            set over 1
        }
    }
    return [list $counts $symbols $over $space [llength $symbols]]
}

# symbol and code length, or -1 for a code that is not assigned
proc decoder::decode {lane table} {
    variable reservoir
    lassign $table counts symbols
    set window [string range $reservoir($lane) 0 14]
    set code 0
    set first 0
    set index 0
    for {set length 1} {$length <= 15} {incr length} {
        set code [expr {$code | [string index $window [expr {$length - 1}]]}]
        set count [lindex $counts $length]
        if {$code - $first < $count} {
            return [list [lindex $symbols [expr {$index + $code - $first}]] $length]
        }
        incr index $count
        set first [expr {($first + $count) << 1}]
        set code [expr {$code << 1}]
    }
    return [list -1 0]
}

# ----------------------------------------------------------------------------
# Output beats
# ----------------------------------------------------------------------------

proc decoder::group_begin {} {
    variable slots
    variable group
    variable group_count
    variable group_eob
    set group [lrepeat $slots 0]
    set group_count 0
    set group_eob 0
}

proc decoder::group_end {} {
    variable group
    variable group_count
    variable group_eob
    variable output
    variable output_meta
    variable tile_index
    variable block_id
    if {$group_count > 0} {
        lappend output $group
        lappend output_meta [list $tile_index $block_id $group_eob]
    }
    set group_count 0
}

proc decoder::deliver {lane alphabet symbol extra} {
    variable slots
    variable group
    variable group_count
    variable group_eob
    variable events
    variable block_id
    variable block_in_tile
    variable block_symbols
    variable symbol_count
    set word [expr {(1 << 28) | ($alphabet << 27) | ($lane << 22) | ($symbol << 13) | $extra}]
    lset group [expr {$lane % $slots}] $word
    incr group_count
    if {$alphabet == 0 && $symbol == 256} {
        set group_eob 1
    }
    lappend events [list $lane $alphabet $symbol $extra $block_in_tile]
    dict incr block_symbols $block_id
    incr symbol_count
}

# ----------------------------------------------------------------------------
# Symbol decode in a lane
# ----------------------------------------------------------------------------

proc decoder::step {lane alphabet} {
    variable real
    variable length_extra
    variable dist_extra
    variable litlen_table
    variable dist_table
    variable ambiguous
    set table [expr {$alphabet ? $dist_table : $litlen_table}]
    lassign [decode $lane $table] symbol length
    if {$symbol < 0} {
        stop 3
    }
    if {($alphabet == 0 && $symbol > 285) || ($alphabet == 1 && $symbol > 29)} {
        if {$length > $real($lane)} {
            lappend ambiguous "invalid symbol $symbol read from past the tile in lane $lane"
            stop 6
        }
        stop 3
    }
    if {$alphabet == 1} {
        set count [lindex $dist_extra $symbol]
    } elseif {$symbol > 256} {
        set count [lindex $length_extra [expr {$symbol - 257}]]
    } else {
        set count 0
    }
    if {$length + $count > $real($lane)} {
        stop 6
    }
    set extra [peek $lane $length $count]
    consume $lane [expr {$length + $count}]
    deliver $lane $alphabet $symbol $extra
    return $symbol
}

# ----------------------------------------------------------------------------
# Block header
# ----------------------------------------------------------------------------

proc decoder::dynamic_header {} {
    variable order
    variable litlen_table
    variable dist_table
    variable ambiguous

    # counts
    set hlit [read 0 5]
    if {$hlit > 29} {
        stop 7
    }
    set hdist [read 0 5]
    if {$hdist > 29} {
        stop 7
    }
    set hclen [read 0 4]

    # code-length code
    set cl_lengths [lrepeat 19 0]
    for {set index 0} {$index < $hclen + 4} {incr index} {
        lset cl_lengths [lindex $order $index] [read 0 3]
    }
    set cl_table [build $cl_lengths]
    if {[lindex $cl_table 2]} {
        stop 1
    }
    if {[lindex $cl_table 3] > 0} {
        stop 2
    }

    # run-length coded lengths
    set total [expr {$hlit + 257 + $hdist + 1}]
    set lengths {}
    while {[llength $lengths] < $total} {
        lassign [decode 0 $cl_table] symbol length
        if {$symbol < 0} {
            error "complete code-length code left a code unassigned"
        }
        switch -- $symbol {
            16 {set count 2; set repeat 3}
            17 {set count 3; set repeat 3}
            18 {set count 7; set repeat 11}
            default {set count 0; set repeat 1}
        }
        incr repeat [peek 0 $length $count]
        consume 0 [expr {$length + $count}]
        if {$symbol < 16} {
            lappend lengths $symbol
            continue
        }
        if {$symbol == 16 && [llength $lengths] == 0} {
            stop 7
        }
        if {[llength $lengths] + $repeat > $total} {
            stop 7
        }
        set value [expr {$symbol == 16 ? [lindex $lengths end] : 0}]
        for {set index 0} {$index < $repeat} {incr index} {
            lappend lengths $value
        }
    }
    set litlen [lrange $lengths 0 [expr {$hlit + 256}]]
    set dist [lrange $lengths [expr {$hlit + 257}] end]

    # table checks
    set litlen_table [build $litlen]
    set dist_table [build $dist]
    lassign $litlen_table - - litlen_over litlen_space litlen_used
    lassign $dist_table - - dist_over dist_space dist_used
    set litlen_single [expr {$litlen_used == 1 && [lsearch -exact $litlen 1] >= 0}]
    set dist_single [expr {$dist_used == 1 && [lsearch -exact $dist 1] >= 0}]
    set causes {}
    if {$litlen_over} {
        lappend causes 1
    }
    if {[lindex $litlen 256] == 0} {
        lappend causes 7
    }
    if {!$litlen_over && $litlen_space > 0 && !$litlen_single} {
        lappend causes 2
    }
    if {$dist_over} {
        lappend causes 1
    }
    if {!$dist_over && $dist_space > 0 && $dist_used > 0 && !$dist_single} {
        lappend causes 2
    }
    if {[llength $causes] > 1} {
        lappend ambiguous "table checks find causes $causes at once"
    }
    if {[llength $causes] > 0} {
        stop [lindex $causes 0]
    }
}

# ----------------------------------------------------------------------------
# Blocks and tiles
# ----------------------------------------------------------------------------

proc decoder::block {} {
    variable lanes
    variable slots
    variable litlen_table
    variable dist_table
    variable block_count
    variable block_types
    variable block_id
    variable block_in_tile
    variable ambiguous

    incr block_id
    set final [read 0 1]
    set type [read 0 2]
    dict set block_types $block_id $type
    if {$type == 3} {
        stop 4
    }

    # stored passes
    if {$type == 0} {
        set length [read 0 16]
        set complement [read 0 16]
        if {($length ^ $complement) != 0xFFFF} {
            stop 5
        }
        for {set start 0} {$start < $length} {incr start $lanes} {
            for {set first 0} {$first < $lanes} {incr first $slots} {
                group_begin
                for {set lane $first} {$lane < $first + $slots} {incr lane} {
                    if {$start + $lane < $length} {
                        deliver $lane 0 [read $lane 8] 0
                    }
                }
                group_end
            }
        }
        incr block_count
        incr block_in_tile
        return $final
    }

    # tables
    if {$type == 1} {
        set lengths {}
        for {set symbol 0} {$symbol < 288} {incr symbol} {
            lappend lengths [expr {$symbol < 144 ? 8 : $symbol < 256 ? 9 : $symbol < 280 ? 7 : 8}]
        }
        set litlen_table [build $lengths]
        set dist_table [build [lrepeat 32 5]]
    } else {
        dynamic_header
    }

    # decode passes
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set owed($lane) 0
    }
    set ended 0
    while {!$ended} {
        for {set first 0} {$first < $lanes && !$ended} {incr first $slots} {
            group_begin
            for {set lane $first} {$lane < $first + $slots} {incr lane} {
                if {$owed($lane)} {
                    step $lane 1
                    set owed($lane) 0
                    continue
                }
                set symbol [step $lane 0]
                if {$symbol == 256} {
                    set ended 1
                    incr block_count
                    break
                }
                if {$symbol > 256} {
                    set owed($lane) 1
                }
            }
            group_end
        }
    }

    # tail pass
    for {set first 0} {$first < $lanes} {incr first $slots} {
        group_begin
        for {set lane $first} {$lane < $first + $slots} {incr lane} {
            if {$owed($lane)} {
                if {[catch {step $lane 1} message options]} {
                    lappend ambiguous "error in the tail pass of a counted block"
                    return -options $options $message
                }
            }
        }
        group_end
    }
    incr block_in_tile
    return $final
}

proc decoder::tile {beats} {
    variable lanes
    variable slots
    variable reservoir
    variable real
    variable words
    variable pointer
    variable output
    variable output_meta
    variable tile_index
    variable events
    variable block_count
    variable block_in_tile
    variable symbol_count
    variable group_count

    set words {}
    foreach beat $beats {
        lappend words {*}[lindex $beat 1]
    }
    set pointer 0
    set events {}
    set block_count 0
    set block_in_tile 0
    set symbol_count 0
    set group_count 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set reservoir($lane) ""
        set real($lane) 0
    }

    # fill pass
    for {set lane 0} {$lane < $lanes} {incr lane} {
        take $lane
    }

    # blocks until BFINAL or an error
    set cause 0
    if {[catch {while {![block]} {}} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "DECODER"} {
            return -options $options $message
        }
        set cause [lindex $code 1]
        group_end
    }

    # marker beat
    set marker [expr {(1 << 30) | (($cause != 0) << 29) | (1 << 28) | ($cause << 13)}]
    lappend output [concat [list $marker] [lrepeat [expr {$slots - 1}] 0]]
    lappend output_meta [list $tile_index -1 0]
    return [dict create beats [llength $beats] symbols $symbol_count blocks $block_count \
                cause $cause events $events]
}

# every tile of a case's stream
proc decoder::run {stream} {
    variable output
    variable output_meta
    variable tile_index
    variable block_id
    variable block_symbols
    variable block_types
    variable ambiguous
    set output {}
    set output_meta {}
    set tile_index 0
    set block_id -1
    set block_symbols [dict create]
    set block_types [dict create]
    set ambiguous {}
    set tiles {}
    set start 0
    while {$start < [llength $stream]} {
        set last $start
        while {![lindex $stream $last 0]} {
            incr last
            if {$last >= [llength $stream]} {
                error "stream ends without tlast"
            }
        }
        lappend tiles [tile [lrange $stream $start $last]]
        set start [expr {$last + 1}]
        incr tile_index
    }
    return [dict create beats $output meta $output_meta tiles $tiles \
                block_symbols $block_symbols block_types $block_types ambiguous $ambiguous]
}
