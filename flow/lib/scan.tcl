# -----------------------------------------------------------------------------
# scan.tcl   scan flop replacement and clock-gate test enables
# -----------------------------------------------------------------------------

# Each DFFHQNxN becomes SDFHxN of the same flavour, under the same name, with
# SE on the scan enable port. SI takes the flop's own QN until the chains are
# stitched, so that no pin floats and shift holds every register. A flop whose
# D comes straight from one of skip_ports (the first stage of a reset
# synchronizer) stays as it is.
proc replace_scan_flops {enable_port skip_ports} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set replaced 0
    set skipped {}

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue

        set d_net [[$inst findITerm D] getNet]
        set from_port 0
        foreach bterm [$d_net getBTerms] {
            if {[$bterm getName] in $skip_ports} { set from_port 1 }
        }
        if {$from_port} {
            lappend skipped [$inst getName]
            continue
        }

        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
        }
        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename ${name}__replaced
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        odb::dbInst_destroy $inst
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SI] connect [dict get $nets QN]
        [$scan_inst findITerm SE] connect $enable_net
        incr replaced
    }

    puts "scan: $replaced flops replaced by SDFH, [llength $skipped] left as synchronizer first stages"
    foreach name $skipped {
        puts "scan:   kept $name"
    }
    return $replaced
}

# Synthesis ties the fine gates' test enable low; every gate takes scan_en
proc connect_gate_enables {enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set se [$inst findITerm SE]
        if {[$se getNet] eq $enable_net} continue
        $se disconnect
        $se connect $enable_net
        incr joined
    }
    puts "scan: $joined clock gates joined to $enable_port"

    # A tie cell left with no load goes
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
