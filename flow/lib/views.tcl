# -----------------------------------------------------------------------------
# views.tcl   hand-off timing view of one corner, and the abstract LEF
# -----------------------------------------------------------------------------

# One session for each corner (FLOW_VIEW_CORNER), with that corner's Liberty
# alone: with several corners loaded, the fast view took the slow corner's
# clock-to-output and would hide hold misses at the top.

source $::env(FLOW_BLOCK_DIR)/setup.tcl
set out_dir $::env(FLOW_OUT)
set corner  $::env(FLOW_VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

define_corners $corner
foreach lib [corner_libs [dict get $corners $corner]] {
    read_liberty $lib
}
read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef $out_dir/6_final.spef

# The SDC's driving cell would be counted into every arc of the model; the
# top's own drivers take its place
set_drive 0 [all_inputs]

file mkdir $out_dir/views
write_timing_model -library_name ${design}_$corner $out_dir/views/${design}_$corner.lib
puts "views: $out_dir/views/${design}_$corner.lib"

if {$corner eq [lindex [dict keys $corners] 0]} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
    puts "views: $out_dir/views/$design.lef"
}
