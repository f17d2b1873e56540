# -----------------------------------------------------------------------------
# hold_corner.tcl   hold misses of one corner and one mode, in a session alone
# -----------------------------------------------------------------------------

# Sign-off times each corner in a session of its own, and a port's input delay
# counts from the register nearest the clock's mean arrival at the corners
# loaded (at_mean_arrival). The flow's sessions load slow and fast together,
# so their ports count from another register: on the short outline a scan
# input's hold read +1.84 ps at the slow corner there and -5.7 ps in sign-off's
# SS session (record 23). This session loads one corner and one mode as
# sign-off does, and reads the parasitics before the SDC, as sign-off does, so
# that the reference register is chosen on extracted clock arrivals. It writes
# each register endpoint under FLOW_HOLD_MARGIN ps, with its slack in ps, to
# FLOW_HOLD_LIST.
source flow/lib/open.tcl

set corner $::env(FLOW_HOLD_CORNER)
set mode   $::env(FLOW_HOLD_MODE)
set margin $::env(FLOW_HOLD_MARGIN)
set corners [dict create $corner [dict get $view_corners $corner]]
set sdc_file [file normalize constraints/$design.$mode.sdc]

read_timing
read_db $out_dir/$::env(FLOW_HOLD_STAGE).odb
read_spef $::env(FLOW_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

# A full list may have left endpoints out, so it fails the session
set limit 2000
set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count $limit \
               -endpoint_path_count 1 -slack_max $margin]
if {[llength $paths] >= $limit} {
    error "hold_corner: $limit or more endpoints under $margin ps at $corner in mode $mode"
}

set handle [open $::env(FLOW_HOLD_LIST) w]
set count 0
foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    puts $handle [format "%s %.2f" [get_full_name $pin] [get_property $path slack]]
    incr count
}
close $handle
puts "hold_corner: $count register endpoints under $margin ps at $corner in mode $mode"
