# -----------------------------------------------------------------------------
# eco_markers.tcl   reader of the ECO route check's markers, on set reports
# -----------------------------------------------------------------------------

# Run in OpenROAD with ECO_MARKERS_REPORT naming a router check report in
# tests/cases/checks. drt::check_drc is replaced by a copy of that report, and
# eco_drc_markers (flow/lib/eco_route.tcl) reads it. With ECO_MARKERS_EXPECT
# set, the markers read must equal it, one marker a line; without it the
# reader must stop with its error, which this script passes on. The reports
# are written by hand in the router's format; eco_markers_good.rpt holds
# three markers of record 28's short outline, and eco_markers_no_layer.rpt a
# marker whose layer is missing.

source flow/lib/eco_route.tcl

set out_dir [file normalize build/eco_markers]
file mkdir $out_dir/reports

namespace eval drt {}
proc drt::check_drc {args} {
    set output [lindex $args [expr {[lsearch -exact $args -output_file] + 1}]]
    file copy -force $::env(ECO_MARKERS_REPORT) $output
}

set markers [eco_drc_markers eco_markers {0 0 4000 4000}]
foreach marker $markers {
    puts "eco_markers: $marker"
}
if {![info exists ::env(ECO_MARKERS_EXPECT)]} {
    error "eco_markers: [llength $markers] markers read from $::env(ECO_MARKERS_REPORT) without an error"
}
set handle [open $::env(ECO_MARKERS_EXPECT)]
set expected [split [string trim [read $handle]] \n]
close $handle
if {$markers ne $expected} {
    error "eco_markers: read\n[join $markers \n]\nexpected\n[join $expected \n]"
}
puts "eco_markers: [llength $markers] markers read as expected"
