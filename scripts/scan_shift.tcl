#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# scan_shift.tcl   shift simulation through every scan chain
# -----------------------------------------------------------------------------

# tclsh scripts/scan_shift.tcl NETLIST LIB_DIR WORK_DIR
#
# The chains are traced in the netlist from scan_in to scan_out, then a random
# stream is shifted through all of them in Icarus at the shift clock, once
# with both clocks running and once with each clock alone. Exits with 1 and a
# FAIL line for each fault.

set check_name "scan shift"
source scripts/check_lib.tcl

if {[llength $argv] != 3} {
    puts "usage: tclsh scripts/scan_shift.tcl NETLIST LIB_DIR WORK_DIR"
    exit 2
}
lassign $argv netlist_file lib_dir work_dir
set top          gdeflate_frontend
set macro_models [glob -nocomplain macros/*.v]
set clocks       {clk_core clk_cfg}
set enable_port  scan_en
set shift_ns     10
set spare_cycles 64

foreach tool {yosys iverilog vvp} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not installed"
        finish
    }
}
require_file $netlist_file netlist
file mkdir $work_dir

# =============================================================================
# Netlist
# =============================================================================

# Names lose the escape and the space that ends it, so that \a.b[3] and a.b[3]
# are one name
proc plain {name} {
    return [string map {"\\" "" " " ""} $name]
}

set handle [open $netlist_file]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text

set masters [dict create]
set pins    [dict create]
set loads   [dict create]
set aliases [dict create]
set ports   {}
set inputs  {}
set inside  0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
        set inside [expr {$name eq $top}]
        regsub {^module\s+\S+\s*\(.*?\)\s*} $statement {} statement
    }
    if {!$inside || $statement eq ""} continue
    if {[regexp {^endmodule} $statement]} {
        set inside 0
        continue
    }
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction range high low name]} {
        lappend ports [list $direction $name $high $low]
        continue
    }
    if {[regexp {^(wire|reg|tri)\s} $statement]} continue
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        dict set aliases [plain $left] [plain $right]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
    set name [plain $name]
    dict set masters $name $master
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^\s()]+)?\s*\)} $body] {
        if {$net eq ""} continue
        set net [plain $net]
        dict set pins $name $pin $net
        dict lappend loads $net [list $name $pin]
    }
}

# An output port assigned from an inner net is a load of that net
dict for {port net} $aliases {
    dict lappend loads $net [list "" $port]
}

proc is_flop {master} { return [regexp {^(SDF|DFF)} $master] }
proc is_scan_flop {master} { return [string match SDFH* $master] }
proc is_pass_cell {master} { return [regexp {^(BUF|HB|INV)} $master] }

# Clock port behind a pin, through gates, buffers and inverters
proc clock_source {net} {
    global loads masters pins
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach load [dict get $loads $net] {
            lassign $load inst pin
            if {$inst eq ""} continue
            set master [dict get $masters $inst]
            if {($pin eq "Y" && [is_pass_cell $master]) || ($pin eq "GCLK")} { set driver $inst }
        }
        if {$driver eq ""} { return $net }
        set master [dict get $masters $driver]
        set net [dict get $pins $driver [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    }
    return ""
}

# Flop or input port behind a data pin, through buffers and inverters
proc data_source {net} {
    global loads masters pins input_names
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net in $input_names} { return [list port $net] }
        set next ""
        foreach load [dict get $loads $net] {
            lassign $load inst pin
            if {$inst eq ""} continue
            set master [dict get $masters $inst]
            if {$pin eq "QN" && [is_flop $master]} { return [list flop $inst] }
            if {$pin eq "Y" && [is_pass_cell $master]} { set next [dict get $pins $inst A] }
        }
        if {$next eq ""} { return {} }
        set net $next
    }
    return {}
}

# Next element of a chain from a net: a scan input, or a scan output port.
# The search passes buffers and inverters, which functional loads can use
# too, and counts the inverters on the way.
proc chain_step {net out_port} {
    global loads masters pins
    set found {}
    set frontier [list [list $net 0]]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inverted
            if {$net eq $out_port} { lappend found [list port $net $inverted] }
            if {![dict exists $loads $net]} continue
            foreach load [dict get $loads $net] {
                lassign $load inst pin
                if {$inst eq ""} {
                    if {$pin eq $out_port} { lappend found [list port $pin $inverted] }
                    continue
                }
                set master [dict get $masters $inst]
                if {$pin eq "SI" && [is_scan_flop $master]} { lappend found [list flop $inst $inverted] }
                if {$pin eq "A" && [is_pass_cell $master]} {
                    lappend next [list [dict get $pins $inst Y] [expr {$inverted + [string match INV* $master]}]]
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] > 1} { return [list fork $found 0] }
    if {[llength $found] == 1} { return [lindex $found 0] }
    return [list none $net 0]
}

# =============================================================================
# Chains in the netlist
# =============================================================================

set chain_count 0
set input_names {}
foreach port $ports {
    lassign $port direction name high low
    if {$name eq "scan_in"} { set chain_count [expr {$high - $low + 1}] }
    if {$direction ne "input"} continue
    if {$high eq ""} {
        lappend input_names $name
    } else {
        for {set bit $low} {$bit <= $high} {incr bit} { lappend input_names "$name\[$bit\]" }
    }
}
if {$chain_count == 0} {
    fail "the netlist has no scan_in port"
    finish
}

set scan_flops {}
dict for {inst master} $masters {
    if {[is_scan_flop $master]} { lappend scan_flops $inst }
}

set lengths {}
set inversions {}
set domains {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set members {}
    set inverted 0
    set broken ""
    while {1} {
        lassign [chain_step $net $out_port] kind what passed
        incr inverted $passed
        if {$kind eq "port"} break
        if {$kind eq "fork"} {
            set broken "the net after [expr {[llength $members] ? [lindex $members end] : $net}] feeds [llength $what] scan inputs or ports"
            break
        }
        if {$kind eq "none"} {
            set broken "no scan input or $out_port follows [expr {[llength $members] ? [lindex $members end] : $net}] after [llength $members] flops"
            break
        }
        if {[dict exists $on_chain $what]} {
            set broken "flop $what is reached twice"
            break
        }
        dict set on_chain $what $chain
        lappend members $what
        incr inverted
        set net [dict get $pins $what QN]
    }
    if {$broken ne ""} {
        fail "chain $chain: $broken"
        lappend lengths 0
        lappend inversions 0
        lappend domains ""
        continue
    }

    # One clock domain a chain
    set sources {}
    foreach inst $members {
        set source [clock_source [dict get $pins $inst CLK]]
        if {$source ni $sources} { lappend sources $source }
    }
    if {[llength $sources] != 1} {
        fail "chain $chain mixes clock domains: [join $sources {, }]"
    }

    # No chain ends on a flop that samples another domain or a port
    if {[llength $members]} {
        set last [lindex $members end]
        lassign [data_source [dict get $pins $last D]] kind from
        if {$kind eq "port" ||
            ($kind eq "flop" && [clock_source [dict get $pins $from CLK]] ne [lindex $sources 0])} {
            fail "chain $chain ends on $last, the first stage of a synchronizer"
        }
    }

    lappend lengths [llength $members]
    lappend inversions $inverted
    lappend domains [lindex $sources 0]
}

set missing 0
foreach inst $scan_flops {
    if {![dict exists $on_chain $inst]} {
        incr missing
        if {$missing <= 5} { fail "scan flop $inst is on no chain" }
    }
}
if {$missing > 5} { fail "[expr {$missing - 5}] more scan flops are on no chain" }

# Lengths within a domain differ by one flop at most
set by_domain [dict create]
foreach length $lengths domain $domains {
    if {$domain ne ""} { dict lappend by_domain $domain $length }
}
dict for {domain members} $by_domain {
    set sorted [lsort -integer $members]
    if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
        fail "chains of $domain are not balanced: [lindex $sorted 0] to [lindex $sorted end] flops"
    }
}

puts [format "%-6s %-9s %7s %11s" chain domain flops inversions]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts [format "%-6d %-9s %7d %11d" $chain [lindex $domains $chain] [lindex $lengths $chain] [lindex $inversions $chain]]
}
puts "scan flops [llength $scan_flops], on chains [dict size $on_chain]"

if {[llength $failures]} finish

# =============================================================================
# Cell models
# =============================================================================

# Functions come from the Liberty files. Registers get a 1 ns clock-to-output
# so that the zero-delay clock network cannot race the shift. Clock gates have
# no function in Liberty and get a latch model here.
set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_*_TT_*.lib]
if {![llength $libraries]} {
    fail "no typical Liberty in $lib_dir"
    finish
}
set script [open $work_dir/cells.ys w]
puts $script "read_liberty -ignore_miss_func [join $libraries]"
puts $script "write_verilog -noattr $work_dir/liberty_cells.v"
close $script
if {[catch {exec yosys -q -s $work_dir/cells.ys 2>@1} message]} {
    fail "yosys could not write the cell models: $message"
    finish
}

set handle [open $work_dir/liberty_cells.v]
set cells [read $handle]
close $handle
regsub -all {(always @\((pos|neg)edge [^)]*\)\s*\n\s*\S+ <=) } $cells {\1 #1 } cells

set models "`timescale 1ns/1ps\n$cells\n"
set defined [regexp -all -inline {module\s+(\w+)} $cells]
foreach master [lsort -unique [dict values $masters]] {
    if {[lsearch -exact $defined $master] >= 0} continue
    if {[string match ICG* $master]} {
        append models "module $master (input CLK, input ENA, input SE, output GCLK);\n"
        append models "  reg open;\n"
        append models "  always @(*) if (!CLK) open <= ENA | SE;\n"
        append models "  assign GCLK = CLK & open;\n"
        append models "endmodule\n"
    } elseif {[regexp {^(TAP|FILL|DECAP)} $master]} {
        append models "module $master ();\nendmodule\n"
    }
}
set handle [open $work_dir/cells.v w]
puts $handle $models
close $handle

# =============================================================================
# Testbench
# =============================================================================

set cycles [expr {[tcl::mathfunc::max {*}$lengths] + $spare_cycles}]
set half [expr {$shift_ns / 2.0}]

set connections {}
foreach port $ports {
    lassign $port direction name high low
    if {$direction eq "output"} {
        lappend connections "    .$name\($name\)"
    } elseif {$name in $clocks || $name eq $enable_port || $name eq "scan_in"} {
        lappend connections "    .$name\($name\)"
    } elseif {[string match rst_* $name]} {
        lappend connections "    .$name\(1'b1\)"
    } else {
        lappend connections "    .$name\('0\)"
    }
}
set declarations {}
foreach port $ports {
    lassign $port direction name high low
    if {$direction ne "output"} continue
    if {$high eq ""} {
        lappend declarations "  wire $name;"
    } else {
        lappend declarations "  wire \[$high:$low\] $name;"
    }
}

set bench "`timescale 1ns/1ps
module scan_shift_bench;
  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg scan_en = 1'b1;
  reg \[[expr {$chain_count - 1}]:0\] scan_in = '0;
[join $declarations \n]
  reg run_core;
  reg run_cfg;
  integer cycle;
  integer seed;
  integer chain;
  integer trace;

  $top dut (
[join $connections ,\n]
  );

  initial begin
    run_core = !\$test\$plusargs(\"cfg_only\");
    run_cfg = !\$test\$plusargs(\"core_only\");
    if (!\$value\$plusargs(\"seed=%d\", seed)) seed = 1;
    trace = \$fopen(\"$work_dir/shift.trace\", \"w\");
    for (cycle = 0; cycle < $cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < $chain_count; chain = chain + 1) scan_in\[chain\] = \$random(seed);
      #[expr {$half - 1}];
      \$fwrite(trace, \"%b %b\\n\", scan_in, scan_out);
      #1;
      clk_core = run_core;
      clk_cfg = run_cfg;
      #$half;
      clk_core = 1'b0;
      clk_cfg = 1'b0;
    end
    \$fclose(trace);
    \$finish;
  end
endmodule
"
set handle [open $work_dir/bench.v w]
puts $handle $bench
close $handle

# =============================================================================
# Simulation
# =============================================================================

set simulation $work_dir/shift.vvp
file delete $simulation
if {[catch {exec iverilog -g2012 -o $simulation -s scan_shift_bench \
        $work_dir/bench.v $work_dir/cells.v {*}$macro_models $netlist_file 2>@1} message]} {
    fail "iverilog could not build the simulation: [string range $message 0 2000]"
    finish
}

# Bits are printed with the highest chain first
proc shifted {trace_file chain_count lengths inversions} {
    set handle [open $trace_file]
    set rows {}
    while {[gets $handle line] >= 0} {
        lappend rows [split [string map {" " ""} $line] ""]
    }
    close $handle
    set results {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set column [expr {$chain_count - 1 - $chain}]
        set length [lindex $lengths $chain]
        set flip [expr {[lindex $inversions $chain] % 2}]
        set errors 0
        set first ""
        for {set cycle $length} {$cycle < [llength $rows]} {incr cycle} {
            set sent [lindex $rows [expr {$cycle - $length}] $column]
            set seen [lindex $rows $cycle [expr {$chain_count + $column}]]
            set expected [expr {$flip ? !$sent : $sent}]
            if {$seen ne $expected} {
                incr errors
                if {$first eq ""} { set first "cycle $cycle: $seen for $expected" }
            }
        }
        lappend results [list $errors $first [expr {[llength $rows] - $length}]]
    }
    return $results
}

foreach {run plusarg} {both {} core_only +core_only cfg_only +cfg_only} {
    file delete $work_dir/shift.trace
    if {[catch {exec vvp -n $simulation {*}$plusarg +seed=7 >& $work_dir/$run.log} message]} {
        fail "simulation $run stopped: $message"
        continue
    }
    if {![file exists $work_dir/shift.trace]} {
        fail "simulation $run wrote no trace"
        continue
    }
    set results [shifted $work_dir/shift.trace $chain_count $lengths $inversions]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [lindex $results $chain] errors first compared
        set domain [lindex $domains $chain]
        set moving [expr {$run eq "both" || ($run eq "core_only" && $domain eq "clk_core") ||
                          ($run eq "cfg_only" && $domain eq "clk_cfg")}]
        if {$moving && $errors} {
            fail "chain $chain, $run: $errors of $compared bits wrong, first at $first"
        } elseif {!$moving && $errors == 0} {
            fail "chain $chain, $run: shifted although $domain was stopped"
        }
    }
    puts "simulation $run: $cycles cycles at $shift_ns ns"
}

finish
