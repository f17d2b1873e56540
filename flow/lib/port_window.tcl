# -----------------------------------------------------------------------------
# port_window.tcl   port registers' clock offsets on an extracted stage, one corner
# -----------------------------------------------------------------------------

# The ECO's measure of the specification's port window (eco.tcl). It loads
# one corner, reads the parasitics before the SDC, and measures as the
# project's check does (scripts/clock_skew.tcl): a clock pin's arrival is
# the mean of its earliest and latest rising arrival, and a clock's mean is
# that of every edge-triggered register on it. Registers whose clock pin has
# no arrival are left out, as in the check. The measure is written out here
# rather than shared, so that the check which judges the result stays apart
# from the flow.
#
# FLOW_WINDOW_STAGE is the database, FLOW_WINDOW_SPEF its parasitics,
# FLOW_WINDOW_CORNER the corner of view_corners, and FLOW_WINDOW_LIST the
# file to write: one line for each port register, its instance name, its
# clock and its offset from that clock's mean in ps.
source flow/lib/open.tcl
source scripts/port_registers.tcl

set corner $::env(FLOW_WINDOW_CORNER)
set corners [dict create $corner [dict get $view_corners $corner]]

read_timing
read_db $out_dir/$::env(FLOW_WINDOW_STAGE).odb
read_spef $::env(FLOW_WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

proc window_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    return [expr {($early + $late) / 2.0}]
}

set means [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set time [window_arrival $pin]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    if {!$count} { error "port_window: $name reaches no register with a propagated arrival at $corner" }
    dict set means $name [expr {$sum / $count}]
}

set handle [open $::env(FLOW_WINDOW_LIST) w]
set written 0
dict for {inst port} [port_registers [ord::get_db_block]] {
    set pin [get_pins "[$inst getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set clock [get_name [lindex $clocks 0]]
    if {![dict exists $means $clock]} continue
    set time [window_arrival $pin]
    if {$time eq ""} continue
    puts $handle [format "%s %s %.2f" [$inst getName] $clock [expr {$time - [dict get $means $clock]}]]
    incr written
}
close $handle
if {!$written} { error "port_window: no port register with a clock arrival at $corner" }
puts "port_window: $written port registers at $corner"
