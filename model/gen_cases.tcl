#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# gen_cases.tcl   writes the testbench cases in tests/cases
# -----------------------------------------------------------------------------

# Usage: tclsh model/gen_cases.tcl [--check] [--verbose] [--corrupt CASE:WORD]
#   --check    regenerate into a temporary folder and fail if tests/cases differs
#   --verbose  one line a tile, with Tcl's zlib verdict on its raw stream
#   --corrupt  flip one stream word of a case before the self-check, which must
#              then fail (used to show that the check catches a bad word)
# Workload tiles come from Tcl's zlib, so a different zlib build can change
# their bytes, and --check then reports it.

set model_dir [file dirname [file normalize [info script]]]
set root [file dirname $model_dir]
foreach file {deflate_common deflate_parse deflate_encode tile_pack tile_decode lz77_backend} {
    source [file join $model_dir $file.tcl]
}

# ============================================================================
# Payloads
# ============================================================================

namespace eval payload {
    variable state 1
    variable vocabulary {}
}

proc payload::seed {value} {
    variable state
    set state $value
}

proc payload::random {limit} {
    variable state
    set state [expr {($state * 1103515245 + 12345) & 0x7FFFFFFF}]
    return [expr {($state >> 8) % $limit}]
}

proc payload::words {} {
    variable vocabulary
    set syllables {ka ri to me su na lo vi de pa gu ze ho bi ne}
    set vocabulary {}
    for {set index 0} {$index < 400} {incr index} {
        set word ""
        for {set count [expr {1 + [random 3]}]} {$count > 0} {incr count -1} {
            append word [lindex $syllables [random [llength $syllables]]]
        }
        lappend vocabulary $word
    }
}

# compressible text as a byte list, common words far more frequent
proc payload::text {length} {
    variable vocabulary
    set size [llength $vocabulary]
    set text ""
    while {[string length $text] < $length} {
        append text [lindex $vocabulary [expr {[random $size] * [random $size] / $size}]]
        append text [expr {[random 12] == 0 ? ".\n" : " "}]
    }
    binary scan [string range $text 0 [expr {$length - 1}]] cu* bytes
    return $bytes
}

proc payload::bytes {count} {
    set bytes {}
    for {set index 0} {$index < $count} {incr index} {
        lappend bytes [random 256]
    }
    return $bytes
}

# ============================================================================
# Tile builders
# ============================================================================

# A tile spec is a dict: raw (Deflate bytes), data (bytes that a good tile
# decodes to), cause (expected), trim, keep (beats kept, 0 for all), pad (zero
# beats added after the data), label and an optional check.
proc tile_spec {label raw data {cause 0} {extra {}}} {
    set spec [dict create label $label raw $raw data $data cause $cause trim 0 keep 0 pad 0]
    return [dict merge $spec $extra]
}

# literals appended until the end-of-block symbol falls in a chosen lane
proc place_eob {tokens lane {min_pass 1}} {
    while {1} {
        lassign [encode::eob_lane $tokens] pass at
        if {$at == $lane && $pass >= $min_pass} {
            return $tokens
        }
        lappend tokens [list L [expr {97 + [payload::random 26]}]]
    }
}

proc literal_tokens {bytes} {
    return [lmap byte $bytes {list L $byte}]
}

# ============================================================================
# Case generation and self-check
# ============================================================================

proc fail {message} {
    global temporary
    puts stderr "gen_cases: FAIL: $message"
    if {[info exists temporary]} {
        file delete -force $temporary
    }
    exit 1
}

proc build_case {name tiles} {
    global corrupt verbose

    # pack every tile
    set stream {}
    set packed {}
    foreach spec $tiles {
        set blocks [parse::stream [dict get $spec raw]]
        set result [pack::tile $blocks [dict get $spec trim]]
        set beats [pack::beats [dict get $result words] [dict get $spec keep]]
        if {[dict get $spec pad] > 0} {
            lset beats end 0 0
            for {set index 0} {$index < [dict get $spec pad]} {incr index} {
                lappend beats [list 0 [lrepeat 16 0]]
            }
            lset beats end 0 1
        }
        dict set result beats [llength $beats]
        lappend packed $result
        lappend stream {*}$beats
    }
    if {[dict exists $corrupt $name]} {
        set word [dict get $corrupt $name]
        set beat [expr {$word / 16}]
        set words [lindex $stream $beat 1]
        lset words [expr {$word % 16}] [expr {[lindex $words [expr {$word % 16}]] ^ 0x20}]
        lset stream $beat 1 $words
        puts "corrupting word $word of case $name"
    }

    # decode and rebuild
    set decoded [decoder::run $stream]
    if {[llength [dict get $decoded ambiguous]] > 0} {
        fail "$name: case depends on an unspecified order: [dict get $decoded ambiguous]"
    }
    set rebuilt [backend::run [dict get $decoded beats]]
    if {[llength [dict get $decoded tiles]] != [llength $tiles]} {
        fail "$name: [llength [dict get $decoded tiles]] tiles decoded, [llength $tiles] packed"
    }

    # compare with the packer and the payload
    set index 0
    foreach spec $tiles result $packed tile [dict get $decoded tiles] back $rebuilt {
        set label "$name tile $index ([dict get $spec label])"
        set cause [dict get $tile cause]
        if {$cause != [dict get $spec cause]} {
            fail "$label: decoder cause $cause, expected [dict get $spec cause]"
        }
        set expected [dict get $result events]
        set events [dict get $tile events]
        if {[dict get $spec keep] == 0} {
            if {$cause != [dict get $result error]} {
                fail "$label: decoder cause $cause, packer cause [dict get $result error]"
            }
            if {$events ne $expected} {
                fail "$label: decoded symbols differ from the packed symbols"
            }
        } elseif {$events ne [lrange $expected 0 [expr {[llength $events] - 1}]]} {
            fail "$label: decoded symbols are not a prefix of the packed symbols"
        }
        set bytes [dict get $back bytes]
        set data [dict get $spec data]
        if {$cause == 0} {
            if {$bytes ne $data} {
                fail "$label: rebuilt [llength $bytes] bytes differ from the [llength $data] payload bytes"
            }
        } elseif {$bytes ne [lrange $data 0 [expr {[llength $bytes] - 1}]]} {
            fail "$label: rebuilt bytes are not a prefix of the payload"
        }
        # Tcl's zlib as an outside decoder of the raw stream
        set inflated [catch {zlib inflate [dict get $spec raw]} message]
        if {$cause == 0} {
            binary scan $message cu* bytes
            if {$inflated || $bytes ne $data} {
                fail "$label: zlib does not inflate the raw stream to the payload"
            }
        } elseif {[dict get $spec keep] == 0 && !$inflated} {
            fail "$label: zlib inflates a raw stream that should fail"
        }
        if {$verbose} {
            puts [format "  %-58s beats %4d symbols %6d blocks %2d cause %d  zlib: %s" $label \
                      [dict get $tile beats] [dict get $tile symbols] [dict get $tile blocks] $cause \
                      [expr {$inflated ? $message : "ok"}]]
        }
        if {[dict exists $spec check]} {
            apply [dict get $spec check] $label $tile
        }
        incr index
    }

    # throughput flags on dynamic blocks of at least 4,096 symbols
    set beats [dict get $decoded beats]
    set qualifying {}
    dict for {block symbols} [dict get $decoded block_symbols] {
        set type [dict get $decoded block_types $block]
        if {$type == 2 && $symbols >= 4000 && $symbols < 4200} {
            fail "$name: block $block has $symbols symbols, too close to 4,096"
        }
        if {$type == 2 && $symbols >= 4096} {
            lappend qualifying $block $symbols
        }
    }
    set seen {}
    set index 0
    foreach meta [dict get $decoded meta] {
        lassign $meta tile block eob
        if {[dict exists $qualifying $block]} {
            if {![dict exists $seen $block]} {
                dict set seen $block 1
                lset beats $index 0 [expr {[lindex $beats $index 0] | (1 << 31)}]
            }
            if {$eob} {
                lset beats $index 1 [expr {[lindex $beats $index 1] | (1 << 31)}]
            }
        }
        incr index
    }

    return [dict create stream $stream beats $beats decoded $decoded qualifying $qualifying]
}

proc write_case {folder name case} {
    set banner [list \
        "// generated by model/gen_cases.tcl, do not edit" \
        "// regenerate with: tclsh model/gen_cases.tcl"]

    set file [open [file join $folder $name.stream.hex] w]
    fconfigure $file -translation lf
    puts $file [join $banner \n]
    puts $file "// one beat a line: {3'b000, tlast}, then tdata\[511:0\]"
    foreach beat [dict get $case stream] {
        lassign $beat last words
        set line [format %x $last]
        foreach word [lreverse $words] {
            append line [format %08x $word]
        }
        puts $file $line
    }
    close $file

    set file [open [file join $folder $name.expect.hex] w]
    fconfigure $file -translation lf
    puts $file [join $banner \n]
    puts $file "// one output beat a line, slot 7 first: {flag, end, error, valid, dist, lane, symbol, extra}"
    foreach beat [dict get $case beats] {
        set line ""
        foreach word [lreverse $beat] {
            append line [format %08x $word]
        }
        puts $file $line
    }
    close $file

    set file [open [file join $folder $name.tiles.hex] w]
    fconfigure $file -translation lf
    puts $file [join $banner \n]
    puts $file "// one tile a line: beats symbols blocks cause"
    foreach tile [dict get $case decoded tiles] {
        puts $file [format "%08x %08x %08x %08x" [dict get $tile beats] [dict get $tile symbols] \
                        [dict get $tile blocks] [dict get $tile cause]]
    }
    close $file
}

proc summary {name case} {
    set tiles [dict get $case decoded tiles]
    set beats 0
    set symbols 0
    set blocks 0
    set causes {}
    foreach tile $tiles {
        incr beats [dict get $tile beats]
        incr symbols [dict get $tile symbols]
        incr blocks [dict get $tile blocks]
        lappend causes [dict get $tile cause]
    }
    set output [llength [dict get $case beats]]
    set line [format "%-9s tiles %2d  beats %4d  symbol beats %5d  symbols %6d  blocks %2d  causes %s" \
                  $name [llength $tiles] $beats [expr {$output - [llength $tiles]}] $symbols $blocks \
                  [join $causes ,]]
    if {[llength [dict get $case qualifying]] > 0} {
        append line "  qualifying blocks (id symbols) [dict get $case qualifying]"
    }
    puts $line
}

# ============================================================================
# Cases
# ============================================================================

# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------

proc case_workload {} {
    payload::seed 11
    set tiles {}
    foreach length {52000 47000 55000 50000} {
        set data [payload::text $length]
        set raw [zlib deflate [binary format c* $data] 9]
        lappend tiles [tile_spec "zlib text $length bytes" $raw $data]
    }
    return $tiles
}

# ----------------------------------------------------------------------------
# blocks
# ----------------------------------------------------------------------------

proc case_blocks {} {
    payload::seed 23
    set tiles {}

    # dynamic, fixed, stored, empty stored and dynamic in one tile
    set stream ""
    set data {}
    set part [payload::text 700]
    encode::dynamic stream [encode::lz77 $part] 0
    lappend data {*}$part
    set part [payload::text 300]
    encode::fixed stream [encode::lz77 $part $data] 0
    lappend data {*}$part
    set part [payload::bytes 100]
    encode::stored stream $part 0
    lappend data {*}$part
    encode::stored stream {} 0
    set part [payload::text 400]
    encode::dynamic stream [encode::lz77 $part $data] 1
    lappend data {*}$part
    lappend tiles [tile_spec "mixed block types" [encode::finish $stream] $data]

    # end-of-block in chosen lanes, each block followed by a dynamic one
    foreach lanes {{0 7 8 15} {16 23 24 31}} {
        set stream ""
        set data {}
        set type 1
        foreach lane $lanes {
            set part [payload::text [expr {150 + [payload::random 250]}]]
            set tokens [place_eob [encode::lz77 $part $data] $lane]
            set part [encode::expand $tokens $data]
            if {$type == 2} {
                encode::dynamic stream $tokens 0
            } else {
                encode::fixed stream $tokens 0
            }
            lappend data {*}$part
            set type 2
        }
        set part [payload::text 200]
        encode::dynamic stream [encode::lz77 $part $data] 1
        lappend data {*}$part
        lappend tiles [tile_spec "end-of-block in lanes $lanes" [encode::finish $stream] $data \
                           0 [dict create check [list {label tile} "check_eob_lanes [list $lanes] \$label \$tile"]]]
    }

    # Lanes 0 to 15 decode lengths in the end-of-block pass, and lanes 17 to
    # 31 owe distances from the pass before, so the tail pass has 31.
    set stream ""
    set tokens [literal_tokens [payload::text 81]]
    for {set lane 17} {$lane < 32} {incr lane} {
        lappend tokens [list M [expr {3 + [payload::random 40]}] [expr {1 + [payload::random 60]}]]
    }
    for {set lane 0} {$lane < 16} {incr lane} {
        lappend tokens [list M [expr {3 + [payload::random 200]}] [expr {1 + [payload::random 90]}]]
    }
    encode::dynamic stream $tokens 0
    set data [encode::expand $tokens]
    set part [payload::text 300]
    encode::dynamic stream [encode::lz77 $part $data] 1
    lappend data {*}$part
    lappend tiles [tile_spec "tail pass with 31 owed distances" [encode::finish $stream] $data \
                       0 [dict create check {{label tile} {check_tail $label $tile 0 31}}]]

    # distance codes: none, one of length 1; literal/length code of one code
    set stream ""
    set part [payload::text 120]
    encode::dynamic stream [literal_tokens $part] 0 {dist {0}}
    set data $part
    set pattern [payload::text 8]
    set tokens [literal_tokens $pattern]
    set length 8
    for {set index 0} {$index < 60} {incr index} {
        if {[payload::random 4] == 0} {
            lappend tokens [list L [lindex $pattern [expr {$length % 8}]]]
            incr length
        } else {
            set run [expr {3 + [payload::random 256]}]
            lappend tokens [list M $run 8]
            incr length $run
        }
    }
    encode::dynamic stream $tokens 0 {dist {0 0 0 0 0 1}}
    lappend data {*}[encode::expand $tokens $data]
    encode::dynamic stream {} 0 [dict create litlen [concat [lrepeat 256 0] 1] dist {0}]
    set part [payload::text 90]
    encode::fixed stream [encode::lz77 $part $data] 1
    lappend data {*}$part
    lappend tiles [tile_spec "no distance code, one distance code, one literal/length code" \
                       [encode::finish $stream] $data]

    # stored lengths of one and two whole passes and one byte over
    set stream ""
    set data {}
    foreach count {64 33 32} {
        set part [payload::bytes $count]
        encode::stored stream $part 0
        lappend data {*}$part
    }
    set part [payload::text 250]
    encode::fixed stream [encode::lz77 $part $data] 1
    lappend data {*}$part
    lappend tiles [tile_spec "stored passes, three beats after the data" [encode::finish $stream] $data \
                       0 {pad 3}]

    # Codes of every length from 1 to 15 in both alphabets, each met in every
    # slot. The first two blocks use all 19 code-length symbols. The third
    # has four codes of length 13, whose first code is a multiple of four,
    # and a code-length code with a 1-bit code for length 11.
    set blocks {}
    lappend blocks [concat [lrepeat 97 0] {1 2 3 4 5 6 7 8 9 10 11 12 13} [lrepeat 146 0] {15 15 15 15}] \
        {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 15} {}
    lappend blocks [concat [lrepeat 97 0] {1 2 3 4 5 6 7 8 9 10 11 12 13 14} [lrepeat 145 0] {15 15}] \
        {1 2 3 4 5 6 7 8 9 10 11 12 13 0 15 15 15 15} {}
    lappend blocks [concat [lrepeat 97 0] {1 2 3 4 5 6 7 8 9 10 11} [lrepeat 148 0] {13 13 13 13}] \
        {1 2 3 4 5 6 7 8 9 10 11 13 13 13 13} \
        [concat [lrepeat 11 5] 1 [lrepeat 3 5] [lrepeat 4 6]]
    set stream ""
    set data {}
    set lengths {}
    foreach {literal distance clc} $blocks {
        set tokens [deep_tokens $literal $distance $data 2400]
        set options [dict create litlen $literal dist $distance]
        if {$clc ne ""} {
            dict set options clc $clc
        }
        set final [expr {[llength $lengths] == 2}]
        encode::dynamic stream $tokens $final $options
        lappend data {*}[encode::expand $tokens $data]
        lappend lengths [list $literal $distance]
    }
    lappend tiles [tile_spec "codes of every length in every slot" [encode::finish $stream] $data \
                       0 [dict create check [list {label tile} "check_code_lengths [list $lengths] \$label \$tile"]]]

    return $tiles
}

# Literals and matches in random order that take every code of the given
# lengths in turn. Distances stay within the bytes produced so far.
proc deep_tokens {literal distance history count} {
    set literals [lsearch -all -regexp [lrange $literal 0 255] {^[1-9]}]
    set matches {}
    foreach symbol [lsearch -all -regexp [lrange $literal 257 end] {^[1-9]}] {
        lappend matches [lindex $deflate::length_base $symbol]
    }
    set distances [lsearch -all -regexp $distance {^[1-9]}]
    set size [llength $history]
    set tokens {}
    set match_count 0
    set literal_count 0
    while {[llength $tokens] < $count} {
        set symbol [lindex $distances [expr {$match_count % [llength $distances]}]]
        set base [lindex $deflate::dist_base $symbol]
        if {[payload::random 65536] < 32768 && $base <= $size} {
            set span [expr {1 << [lindex $deflate::dist_extra $symbol]}]
            set far [expr {min($base + [payload::random $span], $size)}]
            set length [lindex $matches [expr {$match_count % [llength $matches]}]]
            lappend tokens [list M $length $far]
            incr match_count
            incr size $length
        } else {
            lappend tokens [list L [lindex $literals [expr {$literal_count % [llength $literals]}]]]
            incr literal_count
            incr size
        }
    }
    return $tokens
}

# every code length of both alphabets decoded in every slot, block by block
proc check_code_lengths {lengths label tile} {
    set seen [dict create]
    foreach event [dict get $tile events] {
        lassign $event lane alphabet symbol extra block
        set length [lindex $lengths $block $alphabet $symbol]
        dict set seen [list $block $alphabet $length [expr {$lane % 8}]] 1
    }
    set block 0
    foreach pair $lengths {
        foreach alphabet {0 1} {
            foreach length [lsort -unique -integer [lindex $pair $alphabet]] {
                if {$length == 0} {
                    continue
                }
                for {set slot 0} {$slot < 8} {incr slot} {
                    if {![dict exists $seen [list $block $alphabet $length $slot]]} {
                        fail "$label: block $block alphabet $alphabet has no code of length $length in slot $slot"
                    }
                }
            }
        }
        incr block
    }
}

proc check_eob_lanes {lanes label tile} {
    set found {}
    foreach event [dict get $tile events] {
        lassign $event lane alphabet symbol
        if {$alphabet == 0 && $symbol == 256} {
            lappend found $lane
        }
    }
    if {[lrange $found 0 end-1] ne $lanes} {
        fail "$label: end-of-block lanes $found, planned $lanes"
    }
}

# owed distances decoded after the end-of-block of one block
proc check_tail {label tile block count} {
    set after 0
    set tail 0
    foreach event [dict get $tile events] {
        lassign $event lane alphabet symbol extra in_block
        if {$in_block != $block} {
            continue
        }
        if {$after && $alphabet == 1} {
            incr tail
        }
        if {$alphabet == 0 && $symbol == 256} {
            set after 1
        }
    }
    if {$tail != $count} {
        fail "$label: $tail distances in the tail pass, planned $count"
    }
}

# ----------------------------------------------------------------------------
# errors
# ----------------------------------------------------------------------------

proc good_tile {kind} {
    set stream ""
    set data [payload::text [expr {100 + [payload::random 300]}]]
    switch -- $kind {
        0 {encode::dynamic stream [encode::lz77 $data] 1}
        1 {encode::fixed stream [encode::lz77 $data] 1}
        2 {encode::stored stream $data 1}
    }
    return [tile_spec "good tile" [encode::finish $stream] $data]
}

# a dynamic block of text with header options, and the bytes it codes
proc fault_block {streamName final options {length 200}} {
    upvar 1 $streamName stream
    set data [payload::text $length]
    set tokens [encode::lz77 $data]
    encode::dynamic stream $tokens $final $options
    return $data
}

proc case_errors {} {
    payload::seed 37
    set tiles {}

    # code lengths of a text block, to be broken
    set tokens [encode::lz77 [payload::text 200]]
    set stream ""
    encode::dynamic stream $tokens 1
    set block [lindex [parse::stream [encode::finish $stream]] 0]
    set litlen [encode::trim [dict get $block litlen] 257]
    set dist [encode::trim [dict get $block dist] 1]
    set used [lsearch -all -not -exact $litlen 0]
    set unused [lindex [lsearch -all -exact $litlen 0] 0]
    set longest 0
    foreach symbol $used {
        if {[lindex $litlen $symbol] > [lindex $litlen $longest]} {
            set longest $symbol
        }
    }

    # 1: over-subscribed code-length, literal/length and distance codes
    set faults {}
    lappend faults 1 "over-subscribed code-length code" [dict create clc [lrepeat 19 3] stop_after clc]
    set broken $litlen
    lset broken $unused 1
    lappend faults 1 "over-subscribed literal/length code" [dict create litlen $broken dist $dist stop_after lengths]
    lappend faults 1 "over-subscribed distance code" [dict create dist {1 1 1} stop_after lengths]

    # 2: incomplete code-length, literal/length and distance codes
    lappend faults 2 "code-length code of one code" \
        [dict create clc [concat [lrepeat 8 0] 1 [lrepeat 10 0]] stop_after clc]
    set broken $litlen
    lset broken $longest [expr {[lindex $litlen $longest] + 1}]
    lappend faults 2 "incomplete literal/length code" [dict create litlen $broken dist $dist stop_after lengths]
    lappend faults 2 "distance code of one code of length 2" [dict create dist {0 0 2} stop_after lengths]

    # 7: header counts and run-length codes
    lappend faults 7 "HLIT of 30" {hlit 30}
    lappend faults 7 "HDIST of 30" {hdist 30}
    set runs [encode::run_lengths [concat $litlen $dist]]
    lappend faults 7 "repeat 16 with no previous length" [dict create cl_symbols [concat {{16 0}} $runs]]
    lappend faults 7 "repeat past the end" [dict create cl_symbols [concat [lrange $runs 0 end-1] {{18 127}}]]
    set broken [concat [lrepeat 256 8] 0]
    lappend faults 7 "no end-of-block code" [dict create litlen $broken dist {1 1} stop_after lengths]

    # header faults after a good block, so that symbols precede them
    foreach {cause label options} $faults {
        set stream ""
        set data [fault_block stream 0 {}]
        fault_block stream 1 $options
        lappend tiles [tile_spec $label [encode::finish $stream] $data $cause]
        lappend tiles [good_tile [expr {[llength $tiles] % 3}]]
    }

    # 3: a code with no symbol in lane 11, after lanes 8 to 10
    set stream ""
    set data [payload::text 43]
    set tokens [literal_tokens $data]
    lappend tokens {MX 5 1}
    lappend tokens {*}[literal_tokens [payload::text 60]]
    encode::dynamic stream $tokens 1 {dist {1}}
    lappend tiles [tile_spec "unassigned distance code in lane 11" [encode::finish $stream] $data 3 \
                       [dict create check {{label tile} {check_error_lane $label $tile 11}}]]
    lappend tiles [good_tile 0]

    # 3: a distance with no distance code, in lane 31
    set stream ""
    set data [payload::text 31]
    set tokens [literal_tokens $data]
    lappend tokens {MX 4 {}}
    lappend tokens {*}[literal_tokens [payload::text 40]]
    encode::dynamic stream $tokens 1 {dist {0}}
    lappend tiles [tile_spec "distance without a distance code in lane 31" [encode::finish $stream] $data 3 \
                       [dict create check {{label tile} {check_error_lane $label $tile 31}}]]
    lappend tiles [good_tile 1]

    # 3: fixed literal/length 286 in lane 20
    set stream ""
    set data [payload::text 52]
    set tokens [concat [literal_tokens $data] {{S 286}} [literal_tokens [payload::text 20]]]
    encode::fixed stream $tokens 1
    lappend tiles [tile_spec "literal/length 286" [encode::finish $stream] $data 3 \
                       [dict create check {{label tile} {check_error_lane $label $tile 20}}]]
    lappend tiles [good_tile 2]

    # 3: fixed distance 30 in lane 0 of the next pass
    set stream ""
    set data [payload::text 32]
    set tokens [concat [literal_tokens $data] [list [list MX 3 [format %05b 30]]] \
                    [literal_tokens [payload::text 40]]]
    encode::fixed stream $tokens 1
    lappend tiles [tile_spec "distance 30" [encode::finish $stream] $data 3 \
                       [dict create check {{label tile} {check_error_lane $label $tile 0}}]]
    lappend tiles [good_tile 0]

    # 3: unassigned literal/length code of a one-code block, after a block
    set stream ""
    set data [fault_block stream 0 {}]
    encode::dynamic stream {{X 1}} 1 [dict create litlen [concat [lrepeat 256 0] 1] dist {0} noeob 1]
    lappend tiles [tile_spec "unassigned literal/length code" [encode::finish $stream] $data 3]
    lappend tiles [good_tile 1]

    # 4: block type 3 after a fixed block
    set stream ""
    set data [payload::text 150]
    encode::fixed stream [encode::lz77 $data] 0
    append stream [deflate::field 1 1] [deflate::field 3 2] [string repeat 0 40]
    lappend tiles [tile_spec "block type 3, four beats after it" [encode::finish $stream] $data 4 {pad 4}]
    lappend tiles [good_tile 2]

    # 5: stored length mismatch after a dynamic block
    set stream ""
    set data [fault_block stream 0 {}]
    encode::stored stream [payload::bytes 20] 1 [expr {20 ^ 0xFFFE}]
    lappend tiles [tile_spec "stored length mismatch" [encode::finish $stream] $data 5]
    lappend tiles [good_tile 0]

    # 6: tlast before the final end-of-block
    set stream ""
    set data [payload::text 3000]
    encode::dynamic stream [encode::lz77 $data] 1
    lappend tiles [tile_spec "tlast before the end" [encode::finish $stream] $data 6 {keep 5}]
    lappend tiles [good_tile 1]

    # 6: tlast inside the second block's header, found by trying block sizes
    set keep -1
    for {set length 1000} {$keep < 0} {incr length 50} {
        set stream ""
        set data [fault_block stream 0 {} $length]
        fault_block stream 1 {} 2000
        set keep [header_cut $stream]
    }
    lappend tiles [tile_spec "tlast in a header" [encode::finish $stream] $data 6 \
                       [dict create keep $keep check {{label tile} {check_blocks $label $tile 1}}]]
    lappend tiles [good_tile 2]

    # 1: an error in the first header, with 150 beats to discard after it
    set stream ""
    fault_block stream 1 [dict create clc [lrepeat 19 3] stop_after clc]
    lappend tiles [tile_spec "over-subscribed code-length code, 150 beats after it" [encode::finish $stream] {} \
                       1 {pad 150}]
    lappend tiles [good_tile 0]

    # 6: tlast before the end, with the truncation met by a decode in each slot
    set stream ""
    set data [payload::text 9000]
    encode::dynamic stream [encode::lz77 $data] 1
    set raw [encode::finish $stream]
    dict for {slot keep} [truncation_cuts $raw] {
        lappend tiles [tile_spec "tlast after beat $keep, truncation in slot $slot" $raw $data 6 \
                           [dict create keep $keep check [list {label tile} "check_error_slot $slot \$label \$tile"]]]
    }
    lappend tiles [good_tile 1]

    # 6: tlast three quarters into a long block, then a good tile
    set stream ""
    set data [payload::text 7500]
    encode::dynamic stream [encode::lz77 $data] 1
    set raw [encode::finish $stream]
    set keep [expr {[llength [pack::beats [dict get [pack::tile [parse::stream $raw]] words]]] * 3 / 4}]
    lappend tiles [tile_spec "tlast after beat $keep of a long block" $raw $data 6 [dict create keep $keep]]
    lappend tiles [good_tile 0]

    # 6: stored blocks cut in the pass of their last byte and in the pass before
    foreach {length passes} {280 0 289 1} {
        set stream ""
        set data [payload::bytes $length]
        encode::stored stream $data 1
        lappend tiles [tile_spec "stored $length bytes, tlast after beat 5" [encode::finish $stream] $data 6 \
                           [dict create keep 5 check [list {label tile} "check_stored_cut $length $passes \$label \$tile"]]]
    }
    lappend tiles [good_tile 2]

    return $tiles
}

# The shortest cut of a one-block tile for each slot in which the
# truncation falls, found by decoding every cut.
proc truncation_cuts {raw} {
    set words [dict get [pack::tile [parse::stream $raw]] words]
    set cuts [dict create]
    set total [llength [pack::beats $words]]
    for {set keep 2} {$keep < $total && [dict size $cuts] < 8} {incr keep} {
        set tile [lindex [dict get [decoder::run [pack::beats $words $keep]] tiles] 0]
        if {[dict get $tile cause] != 6 || [llength [dict get $tile events]] == 0} {
            continue
        }
        set slot [expr {([lindex [dict get $tile events] end 0] + 1) % 8}]
        if {![dict exists $cuts $slot]} {
            dict set cuts $slot $keep
        }
    }
    if {[dict size $cuts] < 8} {
        fail "truncation cuts reach only slots [lsort [dict keys $cuts]]"
    }
    return [dict create {*}[lsort -stride 2 -integer -index 0 $cuts]]
}

proc check_error_slot {slot label tile} {
    set last [lindex [dict get $tile events] end 0]
    if {($last + 1) % 8 != $slot} {
        fail "$label: last symbol before the error in lane $last, planned slot $slot"
    }
}

# Beats that end while lane 0 reads the second block's header, or -1.  Lane
# 0 then consumes bits of a word it took past the end, which it does once it
# takes another word in the same header.
proc header_cut {stream} {
    set marks [dict get [pack::tile [parse::stream [encode::finish $stream]]] marks]
    lassign [lindex $marks 1] start end
    for {set word [expr {($start + 15) / 16 * 16}]} {$word <= $end - 2} {incr word 16} {
        if {$word > 0} {
            return [expr {$word / 16}]
        }
    }
    return -1
}

proc check_blocks {label tile count} {
    foreach event [dict get $tile events] {
        if {[lindex $event 4] >= $count} {
            fail "$label: symbols from block [lindex $event 4], planned $count blocks"
        }
    }
}

# The first byte lost to the truncation lies the given number of passes
# before the block's last byte.
proc check_stored_cut {length passes label tile} {
    set lost [dict get $tile symbols]
    set last [expr {$length - 1}]
    if {$lost > $last || $last / 32 - $lost / 32 != $passes} {
        fail "$label: byte $lost lost in pass [expr {$lost / 32}], last byte in pass [expr {$last / 32}]"
    }
}

proc check_error_lane {label tile lane} {
    set last [lindex [dict get $tile events] end 0]
    set expected [expr {($lane + 31) % 32}]
    if {$last != $expected} {
        fail "$label: last symbol before the error in lane $last, planned $expected"
    }
}

# ----------------------------------------------------------------------------
# small
# ----------------------------------------------------------------------------

proc case_small {} {
    payload::seed 41
    set tiles {}

    # One beat only: lanes 16 to 31 hold zeros from past the tile and never
    # consume, which is legal.
    set stream ""
    set data [payload::text 12]
    encode::fixed stream [literal_tokens $data] 1
    lappend tiles [tile_spec "one beat" [encode::finish $stream] $data 0 {trim 1}]

    set stream ""
    set data [payload::text 24]
    encode::dynamic stream [encode::lz77 $data] 1
    lappend tiles [tile_spec "short dynamic" [encode::finish $stream] $data]

    set stream ""
    set data [payload::bytes 6]
    encode::stored stream $data 0
    set part [payload::text 16]
    encode::fixed stream [encode::lz77 $part $data] 1
    lappend data {*}$part
    lappend tiles [tile_spec "stored and fixed" [encode::finish $stream] $data]
    return $tiles
}

# ============================================================================
# Main
# ============================================================================

set check 0
set verbose 0
set corrupt [dict create]
for {set index 0} {$index < [llength $argv]} {incr index} {
    set option [lindex $argv $index]
    switch -- $option {
        --check {
            set check 1
        }
        --verbose {
            set verbose 1
        }
        --corrupt {
            incr index
            lassign [split [lindex $argv $index] :] name word
            dict set corrupt $name $word
        }
        default {
            fail "unknown option $option"
        }
    }
}

payload::seed 5
payload::words

set cases_dir [file join $root tests cases]
if {$check || [dict size $corrupt] > 0} {
    set folder [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] gen_cases.[pid]]
    file delete -force $folder
    file mkdir $folder
    set temporary $folder
} else {
    set folder $cases_dir
}

foreach name {workload blocks errors small} {
    set case [build_case $name [case_$name]]
    write_case $folder $name $case
    summary $name $case
}

# small tiles must be 1 to 4 beats
foreach line [lrange [split [string trim [read [set file [open [file join $folder small.tiles.hex]]]]] \n] 3 end] {
    scan [lindex $line 0] %x beats
    if {$beats < 1 || $beats > 4} {
        fail "small tile of $beats beats"
    }
}
close $file

if {$check} {
    set differ {}
    # Only the generated cases: tests/cases/checks holds the bad inputs of the
    # project's own layout checks, which this generator does not write
    set names [lsort [glob -nocomplain -tails -directory $folder *.hex]]
    set committed [lsort [glob -nocomplain -tails -directory $cases_dir *.hex]]
    if {$names ne $committed} {
        lappend differ "file list: {$committed} against {$names}"
    }
    foreach name $names {
        set path [file join $cases_dir $name]
        if {![file exists $path]} {
            continue
        }
        set file [open $path rb]
        set old [read $file]
        close $file
        set file [open [file join $folder $name] rb]
        set new [read $file]
        close $file
        if {$old ne $new} {
            lappend differ $name
        }
    }
    if {[llength $differ] > 0} {
        fail "tests/cases differs from the generator: [join $differ {, }]"
    }
    puts "tests/cases matches the generator"
}
if {[info exists temporary]} {
    file delete -force $temporary
}
