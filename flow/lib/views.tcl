# -----------------------------------------------------------------------------
# views.tcl   hand-off views of the final database
# -----------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/setup.tcl

set outline  $::env(FLOW_OUTLINE)
set out_dir  $::env(FLOW_OUT)
set view_dir $out_dir/views
set view     $::env(FLOW_VIEW)
file mkdir $view_dir
set_thread_count $::env(FLOW_THREADS)

# =============================================================================
# Abstract and pin file
# =============================================================================

if {$view eq "abstract"} {
    read_db $out_dir/6_final.odb
    set block [ord::get_db_block]

    # The routing fills M1 to M7, so each of them is obstructed over the whole
    # block. pdn.tcl makes the M7 straps the supply pins.
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set handle [open $view_dir/$design.pins w]
    puts $handle "# $design pins, $outline outline"
    puts $handle [format "# die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $handle "# name side layer x y (um, centre of the pin shape); the supply pins VDD and VSS are the M7 straps of the LEF"
    set bterms {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lappend bterms [list [$bterm getName] $bterm]
    }
    foreach entry [lsort -dictionary -index 0 $bterms] {
        lassign $entry name bterm
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            error "views: pin $name has [llength $boxes] shapes, the pin file takes exactly one"
        }
        set box [lindex $boxes 0]
        if {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        } elseif {[$box yMax] == [$die yMax]} {
            set side north
        } else {
            error "views: pin $name does not touch the die edge"
        }
        puts $handle [format "%-22s %-5s %-3s %9.3f %9.3f" $name $side [[$box getTechLayer] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    close $handle
    puts "views: $view_dir/$design.lef, $view_dir/$design.pins ([llength $bterms] signal pins)"
    exit
}

# =============================================================================
# Constraints of one mode
# =============================================================================

# The mode's SDC as the sign-off's session of the slow corner reads it: on the
# routed and extracted design, with the tree built, so that each port delay
# names the register nearest its clock's mean arrival. One corner keeps the
# session near 1.6 GB, where all three took 3.7 GB.
if {$view eq "constraints"} {
    set mode $::env(FLOW_VIEW_MODE)
    foreach lib [corner_libs [dict get $view_corners slow]] {
        read_liberty $lib
    }
    read_db $out_dir/6_final.odb
    read_spef $out_dir/6_final.spef
    set ::clock_tree_built 1
    read_sdc constraints/$design.$mode.sdc
    write_sdc -no_timestamp $view_dir/$design.$mode.sdc
    puts "views: $view_dir/$design.$mode.sdc"
    exit
}

# =============================================================================
# Timing model of one corner
# =============================================================================

# One corner a session: with several corners loaded, the fast model took the
# slow corner's clock-to-output and would hide hold misses at the top
set corner $::env(FLOW_VIEW_CORNER)
set tag    [dict get $view_corners $corner]
define_corners $corner
foreach lib [corner_libs $tag] {
    read_liberty $lib
}
read_db $out_dir/6_final.odb
read_spef $out_dir/6_final.spef

# write_timing_model counts an input's driving cell into every arc of that
# input, the clocks' insertion delay included, and the top counts its own
# driver again. The model is made from mode func without set_driving_cell.
set handle [open constraints/$design.func.sdc]
set sdc_text [read $handle]
close $handle
if {![regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text]} {
    error "views: constraints/$design.func.sdc has no set_driving_cell line to leave out"
}
set model_sdc $out_dir/6_views_model.$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $sdc_text
close $handle
set ::clock_tree_built 1
read_sdc $model_sdc

set liberty $view_dir/$design.$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

set handle [open $liberty]
set model [read $handle]
close $handle

# The model takes the supply ports for signal inputs. They become pg_pins on
# the corner's voltage, as in the SRAMs' own Liberty.
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);$} $model nominal voltage]} {
    error "views: $liberty gives no nom_voltage"
}
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    switch [$bterm getSigType] {
        POWER   { set pg_type primary_power;  set level $voltage }
        GROUND  { set pg_type primary_ground; set level 0 }
        default { continue }
    }
    set pattern [format {pin\("%s"\) \{\s*direction : \w+;\s*capacitance : [0-9.]+;\s*\}} $name]
    set pg_pin "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : $name;\n    }"
    if {[regsub $pattern $model $pg_pin model] != 1} {
        error "views: $liberty has no plain pin $name to make a pg_pin"
    }
    append voltage_maps "\n  voltage_map ($name, $level);"
}
set model [string map [list $nominal "$nominal$voltage_maps"] $model]

set handle [open $liberty w]
puts $handle "/*"
puts $handle " * $design timing model, $outline outline, $corner corner ($tag), mode func"
puts $handle " * From the routed database with its extracted parasitics, inputs without a driving cell."
puts $handle " * The SRAMs have a typical view only, read at every corner with 10% derates, so every"
puts $handle " * figure of a path through an SRAM is an estimate."
puts $handle " */"
puts -nonewline $handle $model
close $handle
puts "views: $liberty"
