# -----------------------------------------------------------------------------
# deflate_common.tcl   bit strings and RFC 1951 code tables
# -----------------------------------------------------------------------------

namespace eval deflate {
    variable length_base  {3 4 5 6 7 8 9 10 11 13 15 17 19 23 27 31 35 43 51 59 67 83 99 115 131 163 195 227 258}
    variable length_extra {0 0 0 0 0 0 0 0 1 1 1 1 2 2 2 2 3 3 3 3 4 4 4 4 5 5 5 5 0}
    variable dist_base    {1 2 3 4 5 7 9 13 17 25 33 49 65 97 129 193 257 385 513 769
                           1025 1537 2049 3073 4097 6145 8193 12289 16385 24577}
    variable dist_extra   {0 0 0 0 1 1 2 2 3 3 4 4 5 5 6 6 7 7 8 8 9 9 10 10 11 11 12 12 13 13}
    variable cl_order     {16 17 18 0 8 7 9 6 10 5 11 4 12 3 13 2 14 1 15}
}

# Bit strings hold one character per bit, in stream order.
proc deflate::field {value count} {
    if {$count == 0} {
        return ""
    }
    return [string reverse [format %0${count}b $value]]
}

proc deflate::field_value {bits} {
    if {$bits eq ""} {
        return 0
    }
    scan [string reverse $bits] %b value
    return $value
}

proc deflate::fixed_litlen_lengths {} {
    set lengths {}
    for {set symbol 0} {$symbol < 288} {incr symbol} {
        if {$symbol < 144} {
            lappend lengths 8
        } elseif {$symbol < 256} {
            lappend lengths 9
        } elseif {$symbol < 280} {
            lappend lengths 7
        } else {
            lappend lengths 8
        }
    }
    return $lengths
}

proc deflate::fixed_dist_lengths {} {
    return [lrepeat 32 5]
}

# canonical codes, "" for an unused symbol
proc deflate::codes {lengths} {
    set count [lrepeat 16 0]
    foreach length $lengths {
        if {$length > 0} {
            lset count $length [expr {[lindex $count $length] + 1}]
        }
    }
    set next [lrepeat 16 0]
    set code 0
    for {set bits 1} {$bits <= 15} {incr bits} {
        set code [expr {($code + [lindex $count [expr {$bits - 1}]]) << 1}]
        lset next $bits $code
    }
    set result {}
    foreach length $lengths {
        if {$length == 0} {
            lappend result ""
            continue
        }
        set code [lindex $next $length]
        lset next $length [expr {$code + 1}]
        lappend result [format %0${length}b $code]
    }
    return $result
}

# over-subscribed, incomplete or complete, with the number of codes
proc deflate::code_shape {lengths} {
    set count [lrepeat 16 0]
    set used 0
    foreach length $lengths {
        if {$length > 0} {
            lset count $length [expr {[lindex $count $length] + 1}]
            incr used
        }
    }
    set left 1
    for {set bits 1} {$bits <= 15} {incr bits} {
        set left [expr {($left << 1) - [lindex $count $bits]}]
        if {$left < 0} {
            return [list over $used]
        }
    }
    if {$left > 0} {
        return [list incomplete $used]
    }
    return [list complete $used]
}

proc deflate::length_symbol {length} {
    variable length_base
    if {$length == 258} {
        return 285
    }
    for {set index 27} {$index >= 0} {incr index -1} {
        if {$length >= [lindex $length_base $index]} {
            return [expr {257 + $index}]
        }
    }
    error "length $length out of range"
}

proc deflate::dist_symbol {distance} {
    variable dist_base
    for {set index 29} {$index >= 0} {incr index -1} {
        if {$distance >= [lindex $dist_base $index]} {
            return $index
        }
    }
    error "distance $distance out of range"
}
