# -----------------------------------------------------------------------------
# deflate_parse.tcl   raw Deflate stream parser for the tile packer
# -----------------------------------------------------------------------------

# A parsed block is a dict:
#   final type header error tokens bytes
# header holds one {name bits} item per lane 0 consumption.  A token is a dict
# with kind (lit len eob err), symbol, extra and bits (code then extra bits), and
# a length token carries its distance token under dist.  The parser stops at
# the first error in stream order, except after a bad distance: the symbols
# that follow it are still needed, because a lane decodes a length's distance
# one pass later.

namespace eval parse {
    variable stream ""
    variable position 0
}

proc parse::take {count} {
    variable stream
    variable position
    set bits [string range $stream $position [expr {$position + $count - 1}]]
    if {[string length $bits] < $count} {
        return -code error -errorcode {DEFLATE TRUNCATED} "stream ends at bit $position"
    }
    incr position $count
    return $bits
}

proc parse::table {lengths} {
    set codes [dict create]
    set prefixes [dict create]
    set symbol 0
    foreach code [deflate::codes $lengths] {
        if {$code ne ""} {
            dict set codes $code $symbol
            for {set bits 1} {$bits <= [string length $code]} {incr bits} {
                dict set prefixes [string range $code 0 [expr {$bits - 1}]] 1
            }
        }
        incr symbol
    }
    return [list $codes $prefixes]
}

# symbol and code bits; symbol -1 with the shortest unassigned prefix
proc parse::decode {table} {
    variable stream
    variable position
    lassign $table codes prefixes
    if {[dict size $codes] == 0} {
        return [list -1 ""]
    }
    for {set bits 1} {$bits <= 15} {incr bits} {
        set prefix [string range $stream $position [expr {$position + $bits - 1}]]
        if {[string length $prefix] < $bits} {
            return -code error -errorcode {DEFLATE TRUNCATED} "stream ends in a code"
        }
        if {[dict exists $codes $prefix]} {
            incr position $bits
            return [list [dict get $codes $prefix] $prefix]
        }
        if {![dict exists $prefixes $prefix]} {
            incr position $bits
            return [list -1 $prefix]
        }
    }
    error "code table without an end"
}

proc parse::stream {data} {
    variable stream
    variable position
    binary scan $data b* stream
    set position 0
    set blocks {}
    while {1} {
        set block [dict create final 0 type -1 header {} error 0 tokens {} bytes {}]
        if {[catch {block block} message options]} {
            if {[dict get $options -errorcode] ne {DEFLATE TRUNCATED}} {
                return -options $options $message
            }
            dict set block error 6
        }
        lappend blocks $block
        if {[dict get $block error] != 0 || [dict get $block final]} {
            break
        }
    }
    return $blocks
}

proc parse::item {blockName name count} {
    upvar 1 $blockName block
    set bits [take $count]
    dict lappend block header [list $name $bits]
    return [deflate::field_value $bits]
}

proc parse::block {blockName} {
    upvar 1 $blockName block
    variable position

    # block type
    dict set block final [item block BFINAL 1]
    set type [item block BTYPE 2]
    dict set block type $type
    if {$type == 3} {
        dict set block error 4
        return
    }

    # stored block, padding dropped
    if {$type == 0} {
        set position [expr {($position + 7) / 8 * 8}]
        set length [item block LEN 16]
        set complement [item block NLEN 16]
        if {$complement != ($length ^ 0xFFFF)} {
            dict set block error 5
            return
        }
        set bytes {}
        for {set index 0} {$index < $length} {incr index} {
            lappend bytes [deflate::field_value [take 8]]
        }
        dict set block bytes $bytes
        return
    }

    # code lengths
    if {$type == 1} {
        set litlen [deflate::fixed_litlen_lengths]
        set dist [deflate::fixed_dist_lengths]
    } else {
        if {![header block litlen dist]} {
            return
        }
    }
    dict set block litlen $litlen
    dict set block dist $dist
    set litlen_table [table $litlen]
    set dist_table [table $dist]

    # symbols
    set tokens {}
    while {1} {
        lassign [decode $litlen_table] symbol code
        if {$symbol < 0 || $symbol > 285} {
            lappend tokens [dict create kind err symbol $symbol extra 0 bits $code]
            dict set block error 3
            break
        }
        if {$symbol < 256} {
            lappend tokens [dict create kind lit symbol $symbol extra 0 bits $code]
            continue
        }
        if {$symbol == 256} {
            lappend tokens [dict create kind eob symbol 256 extra 0 bits $code]
            break
        }
        set count [lindex $deflate::length_extra [expr {$symbol - 257}]]
        set extra_bits [take $count]
        set token [dict create kind len symbol $symbol extra [deflate::field_value $extra_bits] \
                       bits $code$extra_bits]
        lassign [decode $dist_table] symbol code
        if {$symbol < 0 || $symbol > 29} {
            dict set token dist [dict create kind err symbol $symbol extra 0 bits $code]
            if {[dict get $block error] == 0} {
                dict set block error 3
            }
        } else {
            set extra_bits [take [lindex $deflate::dist_extra $symbol]]
            dict set token dist [dict create kind dist symbol $symbol \
                                     extra [deflate::field_value $extra_bits] bits $code$extra_bits]
        }
        lappend tokens $token
    }
    dict set block tokens $tokens
}

# dynamic header, 0 after an error
proc parse::header {blockName litlenName distName} {
    upvar 1 $blockName block $litlenName litlen $distName dist

    # counts
    set hlit [item block HLIT 5]
    if {$hlit > 29} {
        dict set block error 7
        return 0
    }
    set hdist [item block HDIST 5]
    if {$hdist > 29} {
        dict set block error 7
        return 0
    }
    set hclen [item block HCLEN 4]

    # code-length code
    set cl_lengths [lrepeat 19 0]
    for {set index 0} {$index < $hclen + 4} {incr index} {
        set symbol [lindex $deflate::cl_order $index]
        lset cl_lengths $symbol [item block "CL $symbol" 3]
    }
    set shape [lindex [deflate::code_shape $cl_lengths] 0]
    if {$shape ne "complete"} {
        dict set block error [expr {$shape eq "over" ? 1 : 2}]
        return 0
    }
    set cl_table [table $cl_lengths]

    # run-length coded lengths
    set total [expr {$hlit + 257 + $hdist + 1}]
    set lengths {}
    while {[llength $lengths] < $total} {
        lassign [decode $cl_table] symbol code
        switch -- $symbol {
            16 {set count 2; set base 3}
            17 {set count 3; set base 3}
            18 {set count 7; set base 11}
            default {set count 0; set base 1}
        }
        set extra_bits [take $count]
        dict lappend block header [list "CLS $symbol" $code$extra_bits]
        set repeat [expr {$base + [deflate::field_value $extra_bits]}]
        if {$symbol < 16} {
            lappend lengths $symbol
            continue
        }
        if {$symbol == 16} {
            if {[llength $lengths] == 0} {
                dict set block error 7
                return 0
            }
            set value [lindex $lengths end]
        } else {
            set value 0
        }
        if {[llength $lengths] + $repeat > $total} {
            dict set block error 7
            return 0
        }
        lappend lengths {*}[lrepeat $repeat $value]
    }
    set litlen [lrange $lengths 0 [expr {$hlit + 256}]]
    set dist [lrange $lengths [expr {$hlit + 257}] end]

    # code checks
    lassign [deflate::code_shape $litlen] shape used
    if {$shape eq "over"} {
        dict set block error 1
        return 0
    }
    if {[lindex $litlen 256] == 0} {
        dict set block error 7
        return 0
    }
    if {$shape eq "incomplete" && !($used == 1 && [lindex $litlen 256] == 1)} {
        dict set block error 2
        return 0
    }
    lassign [deflate::code_shape $dist] shape used
    if {$shape eq "over"} {
        dict set block error 1
        return 0
    }
    if {$shape eq "incomplete" && $used != 0 && !($used == 1 && [lsearch -exact $dist 1] >= 0)} {
        dict set block error 2
        return 0
    }
    return 1
}
