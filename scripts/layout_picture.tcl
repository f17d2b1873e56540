# -----------------------------------------------------------------------------
# layout_picture.tcl   PNG of a stage database by cell class
# -----------------------------------------------------------------------------

set odb_file $::env(PICTURE_ODB)
set png_file $::env(PICTURE_PNG)
set box_file [file rootname $png_file].boxes

read_db $odb_file
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# One line a cell: class and box in um
proc cell_class {master} {
    set name [$master getName]
    if {[$master isBlock]}             { return macro }
    if {[string match TAP* $name]}     { return tap }
    if {[string match *FILL* $name] || [string match DECAP* $name]} { return fill }
    if {[string match ICG* $name]}     { return gate }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} { return flop }
    if {[regexp {^(BUF|HB)} $name]}    { return buffer }
    return logic
}

set out [open $box_file w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set class [cell_class [$inst getMaster]]
    if {$class eq "buffer"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set class clock }
        }
    }
    puts $out [format "%s %.3f %.3f %.3f %.3f" $class \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $out

exec $::env(PYTHON_EXE) scripts/layout_picture.py $box_file $png_file 1600 >@ stdout 2>@ stderr
file delete $box_file
