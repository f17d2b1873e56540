# -----------------------------------------------------------------------------
# lz77_backend.tcl   rebuilds tile bytes from symbol beats
# -----------------------------------------------------------------------------

namespace eval backend {
    variable length_base {3 4 5 6 7 8 9 10 11 13 15 17 19 23 27 31 35 43 51 59 67 83 99 115 131 163 195 227 258}
    variable dist_base   {1 2 3 4 5 7 9 13 17 25 33 49 65 97 129 193 257 385 513 769
                          1025 1537 2049 3073 4097 6145 8193 12289 16385 24577}
}

# Literal/length symbols come in beat and slot order.  A length waits for the
# next distance of its own lane, which arrives one pass later.
proc backend::run {beats} {
    variable length_base
    variable dist_base
    set tiles {}
    set tokens {}
    array set pending {}
    foreach beat $beats {
        set marker [lindex $beat 0]
        if {($marker >> 30) & 1} {
            set cause [expr {($marker >> 13) & 511}]
            if {$cause == 0 && [array size pending] > 0} {
                error "tile ends with lanes [lsort -integer [array names pending]] owing distances"
            }
            lappend tiles [dict create cause $cause bytes [expand $tokens]]
            set tokens {}
            array unset pending
            continue
        }
        foreach word $beat {
            if {!(($word >> 28) & 1)} {
                continue
            }
            set alphabet [expr {($word >> 27) & 1}]
            set lane [expr {($word >> 22) & 31}]
            set symbol [expr {($word >> 13) & 511}]
            set extra [expr {$word & 0x1FFF}]
            if {$alphabet == 1} {
                if {![info exists pending($lane)]} {
                    error "distance in lane $lane without a length"
                }
                lset tokens $pending($lane) 2 [expr {[lindex $dist_base $symbol] + $extra}]
                unset pending($lane)
                continue
            }
            if {[info exists pending($lane)]} {
                error "lane $lane decodes symbol $symbol while it owes a distance"
            }
            if {$symbol < 256} {
                lappend tokens [list lit $symbol]
            } elseif {$symbol > 256} {
                lappend tokens [list match [expr {[lindex $length_base [expr {$symbol - 257}]] + $extra}] 0]
                set pending($lane) [expr {[llength $tokens] - 1}]
            }
        }
    }
    return $tiles
}

# bytes up to the first match without a distance
proc backend::expand {tokens} {
    set bytes {}
    foreach token $tokens {
        lassign $token kind value distance
        if {$kind eq "lit"} {
            lappend bytes $value
            continue
        }
        if {$distance == 0} {
            break
        }
        set from [expr {[llength $bytes] - $distance}]
        if {$from < 0} {
            error "distance $distance reaches before the tile's first byte"
        }
        for {set index 0} {$index < $value} {incr index} {
            lappend bytes [lindex $bytes [expr {$from + $index}]]
        }
    }
    return $bytes
}
