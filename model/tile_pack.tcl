# -----------------------------------------------------------------------------
# tile_pack.tcl   lays parsed Deflate blocks across the 32 lanes
# -----------------------------------------------------------------------------

# A lane reserves its next stream word when it refills, before the bits that
# fill that word are known, so the packer runs the lanes' bit counts in the
# decoder's order and fills every lane's reserved words afterwards.

namespace eval pack {
    variable lanes 32
}

proc pack::reset {} {
    variable lanes
    variable held
    variable lane_bits
    variable lane_words
    variable next_word
    variable events
    variable error
    set next_word 0
    set events {}
    set error 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set held($lane) 0
        set lane_bits($lane) ""
        set lane_words($lane) {}
    }
}

proc pack::take {lane} {
    variable held
    variable lane_words
    variable next_word
    lappend lane_words($lane) $next_word
    incr next_word
    incr held($lane) 32
}

proc pack::consume {lane bits} {
    variable held
    variable lane_bits
    if {[string length $bits] > 32} {
        error "consumption of [string length $bits] bits in lane $lane"
    }
    append lane_bits($lane) $bits
    incr held($lane) [expr {-[string length $bits]}]
    if {$held($lane) < 32} {
        take $lane
    }
}

# one decoded symbol: consume, record, and 0 once the tile stops
proc pack::symbol {lane token alphabet block} {
    variable events
    variable error
    consume $lane [dict get $token bits]
    if {[dict get $token kind] eq "err"} {
        set error 3
        return 0
    }
    lappend events [list $lane $alphabet [dict get $token symbol] [dict get $token extra] $block]
    return 1
}

proc pack::tile {blocks {trim 0}} {
    variable lanes
    variable lane_bits
    variable lane_words
    variable next_word
    variable events
    variable error
    variable header_end
    reset

    # fill pass
    for {set lane 0} {$lane < $lanes} {incr lane} {
        take $lane
    }

    set index 0
    set marks {}
    foreach block $blocks {
        set start $next_word
        set continue [block $block $index]
        lappend marks [list $start $header_end]
        if {!$continue} {
            break
        }
        incr index
    }

    # words from the lanes' bits
    set owner [lrepeat $next_word {}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set position 0
        foreach word $lane_words($lane) {
            lset owner $word [list $lane $position]
            incr position 32
        }
    }
    set words {}
    set last_used -1
    for {set word 0} {$word < $next_word} {incr word} {
        lassign [lindex $owner $word] lane position
        set bits [string range $lane_bits($lane) $position [expr {$position + 31}]]
        if {$bits ne ""} {
            set last_used $word
        }
        lappend words [deflate::field_value $bits]
    }

    # Trimming drops trailing words that hold no consumed bit.  The decoder
    # reads zeros in their place and never consumes them.
    if {$trim} {
        set words [lrange $words 0 $last_used]
    }
    while {[llength $words] % 16 != 0} {
        lappend words 0
    }
    return [dict create words $words events $events error $error marks $marks]
}

proc pack::block {block index} {
    variable lanes
    variable events
    variable error
    variable next_word
    variable header_end

    # header in lane 0
    foreach item [dict get $block header] {
        consume 0 [lindex $item 1]
    }
    set header_end $next_word
    set cause [dict get $block error]
    if {$cause == 6} {
        error "block $index: raw stream ends early"
    }
    if {$cause != 0 && $cause != 3} {
        set error $cause
        return 0
    }

    # stored passes
    if {[dict get $block type] == 0} {
        set lane 0
        foreach byte [dict get $block bytes] {
            consume $lane [deflate::field $byte 8]
            lappend events [list $lane 0 $byte 0 $index]
            set lane [expr {($lane + 1) % $lanes}]
        }
        return [expr {![dict get $block final]}]
    }

    # decode passes
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set owed($lane) {}
    }
    set tokens [dict get $block tokens]
    set next 0
    set ended 0
    while {!$ended} {
        for {set lane 0} {$lane < $lanes} {incr lane} {
            if {$owed($lane) ne ""} {
                if {![symbol $lane $owed($lane) 1 $index]} {
                    return 0
                }
                set owed($lane) {}
                continue
            }
            if {$next >= [llength $tokens]} {
                error "block $index has no end-of-block symbol"
            }
            set token [lindex $tokens $next]
            incr next
            if {![symbol $lane $token 0 $index]} {
                return 0
            }
            switch -- [dict get $token kind] {
                len {set owed($lane) [dict get $token dist]}
                eob {set ended 1; break}
            }
        }
    }

    # tail pass
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {$owed($lane) ne ""} {
            if {![symbol $lane $owed($lane) 1 $index]} {
                return 0
            }
        }
    }
    return [expr {![dict get $block final]}]
}

# beats of {tlast words}, cut to a count of beats when asked
proc pack::beats {words {keep 0}} {
    set beats {}
    for {set start 0} {$start < [llength $words]} {incr start 16} {
        lappend beats [list 0 [lrange $words $start [expr {$start + 15}]]]
    }
    if {$keep > 0} {
        set beats [lrange $beats 0 [expr {$keep - 1}]]
    }
    lset beats end 0 1
    return $beats
}
