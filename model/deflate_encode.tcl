# -----------------------------------------------------------------------------
# deflate_encode.tcl   small raw Deflate encoder with fault options
# -----------------------------------------------------------------------------

# Tokens are {L byte}, {M length distance}, and for faults {S symbol} (a raw
# literal/length symbol), {MX length bits} (a length followed by raw distance
# bits) and {X bits} (raw bits where a literal/length code belongs).

namespace eval encode {}

# ----------------------------------------------------------------------------
# Code lengths
# ----------------------------------------------------------------------------

proc encode::huffman_lengths {frequencies limit} {
    set count [llength $frequencies]
    set lengths [lrepeat $count 0]
    set nodes {}
    set symbol 0
    foreach frequency $frequencies {
        if {$frequency > 0} {
            lappend nodes [list $frequency $symbol]
        }
        incr symbol
    }

    # A lone symbol gets a partner, so the code stays complete.
    if {[llength $nodes] == 0} {
        return $lengths
    }
    if {[llength $nodes] == 1} {
        set only [lindex $nodes 0 1]
        lset lengths $only 1
        lset lengths [expr {$only == 0 ? 1 : 0}] 1
        return $lengths
    }

    # tree
    set next $count
    while {[llength $nodes] > 1} {
        set nodes [lsort -integer -index 0 $nodes]
        lassign [lindex $nodes 0] weight_a id_a
        lassign [lindex $nodes 1] weight_b id_b
        set parent($id_a) $next
        set parent($id_b) $next
        set nodes [lreplace $nodes 0 1 [list [expr {$weight_a + $weight_b}] $next]]
        incr next
    }
    for {set symbol 0} {$symbol < $count} {incr symbol} {
        if {![info exists parent($symbol)]} {
            continue
        }
        set depth 0
        set id $symbol
        while {[info exists parent($id)]} {
            set id $parent($id)
            incr depth
        }
        lset lengths $symbol $depth
    }

    # length limit, then back to a complete code
    set full [expr {1 << $limit}]
    set space 0
    for {set symbol 0} {$symbol < $count} {incr symbol} {
        set length [lindex $lengths $symbol]
        if {$length > $limit} {
            set length $limit
            lset lengths $symbol $length
        }
        if {$length > 0} {
            incr space [expr {1 << ($limit - $length)}]
        }
    }
    while {$space > $full} {
        set best -1
        for {set symbol 0} {$symbol < $count} {incr symbol} {
            set length [lindex $lengths $symbol]
            if {$length > 0 && $length < $limit && ($best < 0 || $length > [lindex $lengths $best])} {
                set best $symbol
            }
        }
        set length [expr {[lindex $lengths $best] + 1}]
        lset lengths $best $length
        incr space [expr {-(1 << ($limit - $length))}]
    }
    while {$space < $full} {
        set best -1
        for {set symbol 0} {$symbol < $count} {incr symbol} {
            set length [lindex $lengths $symbol]
            if {$length > 1 && ($best < 0 || $length > [lindex $lengths $best])} {
                set best $symbol
            }
        }
        set length [lindex $lengths $best]
        lset lengths $best [expr {$length - 1}]
        incr space [expr {1 << ($limit - $length)}]
    }
    return $lengths
}

# run-length code of a length sequence, as {symbol extra} pairs
proc encode::run_lengths {lengths} {
    set result {}
    set count [llength $lengths]
    set index 0
    while {$index < $count} {
        set value [lindex $lengths $index]
        set run 1
        while {$index + $run < $count && [lindex $lengths [expr {$index + $run}]] == $value} {
            incr run
        }
        incr index $run
        if {$value == 0} {
            while {$run >= 11} {
                set part [expr {min($run, 138)}]
                lappend result [list 18 [expr {$part - 11}]]
                incr run [expr {-$part}]
            }
            if {$run >= 3} {
                lappend result [list 17 [expr {$run - 3}]]
                set run 0
            }
        } else {
            lappend result [list $value 0]
            incr run -1
            while {$run >= 3} {
                set part [expr {min($run, 6)}]
                lappend result [list 16 [expr {$part - 3}]]
                incr run [expr {-$part}]
            }
        }
        for {} {$run > 0} {incr run -1} {
            lappend result [list $value 0]
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

proc encode::length_bits {length codes} {
    set symbol [deflate::length_symbol $length]
    set index [expr {$symbol - 257}]
    set code [lindex $codes $symbol]
    if {$code eq ""} {
        error "length symbol $symbol has no code"
    }
    set extra [expr {$length - [lindex $deflate::length_base $index]}]
    return $code[deflate::field $extra [lindex $deflate::length_extra $index]]
}

proc encode::body {tokens litlen_codes dist_codes eob} {
    set bits ""
    foreach token $tokens {
        switch -- [lindex $token 0] {
            L - S {
                set code [lindex $litlen_codes [lindex $token 1]]
                if {$code eq ""} {
                    error "symbol [lindex $token 1] has no code"
                }
                append bits $code
            }
            M {
                lassign $token - length distance
                append bits [length_bits $length $litlen_codes]
                set symbol [deflate::dist_symbol $distance]
                set code [lindex $dist_codes $symbol]
                if {$code eq ""} {
                    error "distance symbol $symbol has no code"
                }
                set extra [expr {$distance - [lindex $deflate::dist_base $symbol]}]
                append bits $code[deflate::field $extra [lindex $deflate::dist_extra $symbol]]
            }
            MX {
                append bits [length_bits [lindex $token 1] $litlen_codes] [lindex $token 2]
            }
            X {
                append bits [lindex $token 1]
            }
        }
    }
    if {$eob} {
        append bits [lindex $litlen_codes 256]
    }
    return $bits
}

proc encode::stored {streamName bytes final {complement {}}} {
    upvar 1 $streamName stream
    append stream [deflate::field $final 1] [deflate::field 0 2]
    while {[string length $stream] % 8 != 0} {
        append stream 0
    }
    set length [llength $bytes]
    if {$complement eq ""} {
        set complement [expr {$length ^ 0xFFFF}]
    }
    append stream [deflate::field $length 16] [deflate::field $complement 16]
    foreach byte $bytes {
        append stream [deflate::field $byte 8]
    }
}

proc encode::fixed {streamName tokens final} {
    upvar 1 $streamName stream
    append stream [deflate::field $final 1] [deflate::field 1 2]
    append stream [body $tokens [deflate::codes [deflate::fixed_litlen_lengths]] \
                       [deflate::codes [deflate::fixed_dist_lengths]] 1]
}

# Options: litlen, dist (code lengths), clc (code-length code lengths by
# symbol), cl_symbols, hlit, hdist (raw field values), stop_after (clc or
# lengths) and noeob.
proc encode::dynamic {streamName tokens final {options {}}} {
    upvar 1 $streamName stream
    set eob [expr {![dict exists $options noeob]}]

    # frequencies
    set litlen_count [lrepeat 286 0]
    set dist_count [lrepeat 30 0]
    foreach token $tokens {
        switch -- [lindex $token 0] {
            L {
                lset litlen_count [lindex $token 1] [expr {[lindex $litlen_count [lindex $token 1]] + 1}]
            }
            M - MX {
                set symbol [deflate::length_symbol [lindex $token 1]]
                lset litlen_count $symbol [expr {[lindex $litlen_count $symbol] + 1}]
                if {[lindex $token 0] eq "M"} {
                    set symbol [deflate::dist_symbol [lindex $token 2]]
                    lset dist_count $symbol [expr {[lindex $dist_count $symbol] + 1}]
                }
            }
        }
    }
    if {$eob} {
        lset litlen_count 256 [expr {[lindex $litlen_count 256] + 1}]
    }

    # code lengths
    if {[dict exists $options litlen]} {
        set litlen [dict get $options litlen]
    } else {
        set litlen [trim [huffman_lengths $litlen_count 15] 257]
    }
    if {[dict exists $options dist]} {
        set dist [dict get $options dist]
    } elseif {[lsearch -not -exact $dist_count 0] < 0} {
        set dist {1 1}
    } else {
        set dist [trim [huffman_lengths $dist_count 15] 1]
    }
    if {[dict exists $options cl_symbols]} {
        set cl_symbols [dict get $options cl_symbols]
    } else {
        set cl_symbols [run_lengths [concat $litlen $dist]]
    }
    set cl_count [lrepeat 19 0]
    foreach pair $cl_symbols {
        set symbol [lindex $pair 0]
        lset cl_count $symbol [expr {[lindex $cl_count $symbol] + 1}]
    }
    if {[dict exists $options clc]} {
        set cl_lengths [dict get $options clc]
    } else {
        set cl_lengths [huffman_lengths $cl_count 7]
    }
    set permuted {}
    foreach symbol $deflate::cl_order {
        lappend permuted [lindex $cl_lengths $symbol]
    }
    while {[llength $permuted] > 4 && [lindex $permuted end] == 0} {
        set permuted [lrange $permuted 0 end-1]
    }

    # header fields
    set hlit [expr {[llength $litlen] - 257}]
    set hdist [expr {[llength $dist] - 1}]
    if {[dict exists $options hlit]} {
        set hlit [dict get $options hlit]
    }
    if {[dict exists $options hdist]} {
        set hdist [dict get $options hdist]
    }
    append stream [deflate::field $final 1] [deflate::field 2 2]
    append stream [deflate::field $hlit 5] [deflate::field $hdist 5]
    append stream [deflate::field [expr {[llength $permuted] - 4}] 4]
    foreach length $permuted {
        append stream [deflate::field $length 3]
    }
    if {[dict exists $options stop_after] && [dict get $options stop_after] eq "clc"} {
        return
    }

    # run-length coded lengths
    set cl_codes [deflate::codes $cl_lengths]
    foreach pair $cl_symbols {
        lassign $pair symbol extra
        append stream [lindex $cl_codes $symbol]
        switch -- $symbol {
            16 {append stream [deflate::field $extra 2]}
            17 {append stream [deflate::field $extra 3]}
            18 {append stream [deflate::field $extra 7]}
        }
    }
    if {[dict exists $options stop_after] && [dict get $options stop_after] eq "lengths"} {
        return
    }

    append stream [body $tokens [deflate::codes $litlen] [deflate::codes $dist] $eob]
}

proc encode::trim {lengths minimum} {
    while {[llength $lengths] > $minimum && [lindex $lengths end] == 0} {
        set lengths [lrange $lengths 0 end-1]
    }
    return $lengths
}

proc encode::finish {stream} {
    while {[string length $stream] % 8 != 0} {
        append stream 0
    }
    return [binary format b* $stream]
}

# ----------------------------------------------------------------------------
# Token helpers
# ----------------------------------------------------------------------------

# bytes that a token list produces after a history of bytes
proc encode::expand {tokens {history {}}} {
    set bytes $history
    foreach token $tokens {
        switch -- [lindex $token 0] {
            L {
                lappend bytes [lindex $token 1]
            }
            M {
                lassign $token - length distance
                set from [expr {[llength $bytes] - $distance}]
                if {$from < 0} {
                    error "distance $distance before the first byte"
                }
                for {set index 0} {$index < $length} {incr index} {
                    lappend bytes [lindex $bytes [expr {$from + $index}]]
                }
            }
            default {
                error "token $token has no bytes"
            }
        }
    }
    return [lrange $bytes [llength $history] end]
}

# greedy matcher over a byte list, with history bytes it may refer back to
proc encode::lz77 {bytes {history {}}} {
    set all [concat $history $bytes]
    set total [llength $all]
    set tokens {}
    set heads [dict create]
    set position 0
    foreach byte $history {
        if {$position + 2 < $total} {
            dict lappend heads [lrange $all $position [expr {$position + 2}]] $position
        }
        incr position
    }
    while {$position < $total} {
        set best_length 0
        set best_distance 0
        if {$position + 2 < $total} {
            set key [lrange $all $position [expr {$position + 2}]]
            if {[dict exists $heads $key]} {
                foreach candidate [lrange [dict get $heads $key] end-7 end] {
                    set distance [expr {$position - $candidate}]
                    if {$distance > 32768} {
                        continue
                    }
                    set length 0
                    while {$length < 258 && $position + $length < $total &&
                           [lindex $all [expr {$candidate + $length}]] == [lindex $all [expr {$position + $length}]]} {
                        incr length
                    }
                    if {$length > $best_length} {
                        set best_length $length
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best_length >= 3} {
            lappend tokens [list M $best_length $best_distance]
            set step $best_length
        } else {
            lappend tokens [list L [lindex $all $position]]
            set step 1
        }
        for {set index 0} {$index < $step} {incr index} {
            set at [expr {$position + $index}]
            if {$at + 2 < $total} {
                dict lappend heads [lrange $all $at [expr {$at + 2}]] $at
            }
        }
        incr position $step
    }
    return $tokens
}

# pass and lane of the end-of-block symbol after a token list
proc encode::eob_lane {tokens} {
    set owed [lrepeat 32 0]
    set next 0
    set pass 0
    while {1} {
        for {set lane 0} {$lane < 32} {incr lane} {
            if {[lindex $owed $lane]} {
                lset owed $lane 0
                continue
            }
            if {$next >= [llength $tokens]} {
                return [list $pass $lane]
            }
            if {[lindex $tokens $next 0] in {M MX}} {
                lset owed $lane 1
            }
            incr next
        }
        incr pass
    }
}
