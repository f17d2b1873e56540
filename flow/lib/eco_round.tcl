# -----------------------------------------------------------------------------
# eco_round.tcl   check or reroute of the ECO's routed nets
# -----------------------------------------------------------------------------

source flow/lib/open.tcl
source flow/lib/eco_route.tcl

switch $::env(FLOW_ECO_STEP) {
    check {
        read_db $out_dir/5_eco.odb
        set_routing_layers -signal [join $signal_layers -] -clock M5-[lindex $clock_layers end]
        set nets [eco_check_drc 5_eco]
        set handle [open $out_dir/5_eco.recheck w]
        puts -nonewline $handle [join $nets \n]
        close $handle
        # The guards of every round so far stay for the next route
        set handle [open $out_dir/5_eco.guards a]
        foreach guard $eco_guard_boxes {
            puts $handle $guard
        }
        close $handle
        puts "eco check: [llength $nets] nets to route again $nets, [llength $eco_guard_boxes] new guards"
    }
    route {
        open_stage 5_eco 1
        set handle [open $out_dir/5_eco.recheck]
        set nets [split [string trim [read $handle]] \n]
        close $handle
        set handle [open $out_dir/5_eco.guards]
        set guards [lsearch -all -inline -not -exact [split [string trim [read $handle]] \n] {}]
        close $handle
        eco_route_begin
        eco_route_finish 5_eco $nets $guards
        save_stage 5_eco
    }
    default { error "eco_round: step $::env(FLOW_ECO_STEP)" }
}
