#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# reset_xcheck.tcl   four-state reset check in Icarus
# -----------------------------------------------------------------------------

# tclsh scripts/reset_xcheck.tcl [--rtl DIR] [--out DIR]
#
# Run from the project's root. --rtl takes the RTL files named in design.json
# from another folder, to show the check failing on an altered copy. Exits
# with 1 after an XCHECK FAIL line, or when the check cannot run.

set rtl_dir  rtl
set work_dir build/xcheck
foreach {option value} $argv {
    switch -- $option {
        --rtl   {set rtl_dir $value}
        --out   {set work_dir $value}
        default {
            puts "usage: tclsh scripts/reset_xcheck.tcl \[--rtl DIR\] \[--out DIR\]"
            exit 2
        }
    }
}

proc finish {verdict message} {
    puts "XCHECK $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# =============================================================================
# Sources
# =============================================================================

foreach tool {iverilog vvp} {
    if {[auto_execok $tool] eq ""} {
        finish FAIL "$tool is not installed"
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    finish FAIL "FLOW_HOME is not set, so the kit's clock-gate model cannot be found"
}
set icg_model $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The design's own file list, in the order of design.json
if {[catch {open design.json} handle]} {
    finish FAIL "no design.json in [pwd]"
}
set design [read $handle]
close $handle
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> file_list]} {
    finish FAIL "design.json has no files list"
}
set sources {}
foreach name [regexp -all -inline {rtl/[A-Za-z0-9_]+\.v} $file_list] {
    lappend sources [file join $rtl_dir [file tail $name]]
}
lappend sources {*}[lsort [glob -nocomplain macros/*.v]] $icg_model tb/reset_xcheck_tb.v
foreach source $sources {
    if {![file readable $source]} {
        finish FAIL "cannot read $source"
    }
}
if {$rtl_dir ne "rtl"} {
    puts "XCHECK RTL taken from $rtl_dir"
}

# =============================================================================
# Build and run
# =============================================================================

file mkdir $work_dir
set image [file join $work_dir reset_xcheck.vvp]
file delete -force $image

# The kit model's specify blocks draw 'sorry' notes from iverilog, which
# ignores them and builds. Any other message is shown.
if {[catch {exec iverilog -g2012 -o $image -s reset_xcheck_tb {*}$sources 2>@1} message]} {
    puts $message
    finish FAIL "iverilog could not build the check"
}
# Icarus before version 13 leaves the delayed signals of the kit's timing
# checks undriven, so the clock-gate model would only give X.
if {[string match "*delayed signal*will not be driven*" $message]} {
    catch {exec iverilog -V 2>@1} version
    finish FAIL "[lindex [split $version \n] 0] does not drive the delayed signals of the kit's cell models, so the check cannot run"
}
foreach line [split $message \n] {
    if {$line ne "" && ![string match "*sorry: ifnone with an edge-sensitive path*" $line]} {
        puts $line
    }
}

# Two starts: resets asserted before the first clock edge, and after the
# clocks have run for 24 clk_cfg cycles with every register unknown
set failed 0
foreach powerup {0 24} {
    set log [file join $work_dir reset_xcheck.powerup$powerup.log]
    catch {exec vvp -n $image +powerup=$powerup 2>@1} output
    set handle [open $log w]
    puts $handle $output
    close $handle

    set verdict ""
    set detail  ""
    set trouble 0
    foreach line [split $output \n] {
        if {[regexp {^XCHECK (PASS|FAIL) (.*)$} $line -> verdict detail]} {
            continue
        }
        if {[string match "XCHECK*" $line]} {
            puts $line
        } elseif {[regexp -nocase {assert|error|fatal} $line]} {
            puts $line
            set trouble 1
        }
    }

    if {$trouble} {
        puts "XCHECK FAIL the simulation reported an error, see $log"
        set failed 1
    } elseif {$verdict eq "PASS"} {
        puts "XCHECK pass: $detail"
    } elseif {$verdict eq "FAIL"} {
        puts "XCHECK FAIL $detail, see $log"
        set failed 1
    } else {
        puts "XCHECK FAIL the simulation ended without a verdict, see $log"
        set failed 1
    }
}

if {$failed} {
    finish FAIL "an output is unknown after reset, or the check could not run"
}
finish PASS "no control output unknown after reset, from both starts"
