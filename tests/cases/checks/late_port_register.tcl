# -----------------------------------------------------------------------------
# late_port_register.tcl   bad input for the clock skew check
# -----------------------------------------------------------------------------

# Run in OpenROAD: reads FLOW_CHECK_ODB, delays the clock of the first register
# behind input port s_axis_tdata[0] by a chain of eight buffers, and writes
# FLOW_BAD_ODB. scripts/clock_skew.tcl must fail on the result.

read_db $::env(FLOW_CHECK_ODB)
set block [ord::get_db_block]

proc first_register {net} {
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { return $inst }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
            }
        }
    }
    error "no register behind the port"
}

set register [first_register [[$block findBTerm {s_axis_tdata[0]}] getNet]]
set clock_pin [$register findITerm CLK]
set feed [$clock_pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$register getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 8} {incr index} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block late_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
}
$clock_pin connect $feed
puts "late_port_register: [$register getName] clocked through eight more buffers"
write_db $::env(FLOW_BAD_ODB)
