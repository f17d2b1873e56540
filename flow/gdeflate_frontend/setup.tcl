# -----------------------------------------------------------------------------
# setup.tcl   gdeflate_frontend paths, libraries and corners
# -----------------------------------------------------------------------------

set design      gdeflate_frontend
set parameters  {SLOTS 8}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_source   $platform_dir/lib/NLDM

# Unzipped copies of the kit's Liberty, made by flow.mk for ABC
set lib_dir      [file normalize $::env(FLOW_LIB_DIR)]

# =============================================================================
# Cells
# =============================================================================

# The first flavour gives the flops, ties and clock buffers
set vt_flavours {L R SL}

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram7_64x21}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
    lappend macro_libs $lib_source/$master.lib
}

set site        asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_L
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has no scan twin, and the fractional drives crowd the pins.
# Synthesis maps no scan flop itself: the floorplan swaps them in.
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*}
set synth_dont_use [concat $dont_use SDFH*]

# =============================================================================
# Corners
# =============================================================================

# Liberty by corner: slow SS 0.63 V 100 C, fast FF 0.77 V 0 C, typical TT.
# The SRAMs have one typical view, which every corner reads.
proc cell_libs {tag} {
    global vt_flavours lib_dir
    set libs {}
    foreach vt $vt_flavours {
        foreach group {AO_%sVT_%s_nldm_211120 INVBUF_%sVT_%s_nldm_220122 OA_%sVT_%s_nldm_211120
                       SIMPLE_%sVT_%s_nldm_211120 SEQ_%sVT_%s_nldm_220123} {
            lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $tag].lib
        }
    }
    return $libs
}

proc flop_lib {tag} {
    global vt_flavours lib_dir
    return $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]VT_${tag}_nldm_220123.lib
}

proc corner_libs {tag} {
    global macro_libs
    return [concat [cell_libs $tag] $macro_libs]
}

set corners {slow SS fast FF}

# Hand-off views and the ECO's hold sessions add the typical corner
set view_corners {slow SS typical TT fast FF}

# =============================================================================
# Synthesis
# =============================================================================

set clock_period_ps    1250
set clock_gate_min     8
set clock_gate_cell    ICGx1_ASAP7_75t_L

# =============================================================================
# Floorplan
# =============================================================================

# Standard-cell area after scan over the core less the macros
set core_utilization   0.43
set outline_aspect     2.0

# Fixed at RTL freeze (commit 726c287): the die in um and the standard-cell
# area after scan insertion that gave it at the floorplan. Empty outline_size
# derives the die from the measured area.
set outline_size       {260.28 130.14}
set frozen_cell_area   11350.4

# The short outline loses this fraction of the height at the north edge
set strip_fraction     0.07

set core_margin        1.08
set macro_halo         2.0
set pin_channel        6.0

# Stacked SRAMs are kept apart: rd_out[0] lies 48 nm above the bottom edge,
# and abutted, its wire broke the 72 nm wide-metal spacing to the M4
# obstruction of the SRAM below (run 08)
set stack_gap          0.54

# =============================================================================
# Placement and repair
# =============================================================================

# Wire values of M5 to M7 (resistance, capacitance) against the platform's,
# from the estimate's comparison with extraction in run 10
set upper_layer_scale  {0.6 0.75}

set place_density      0.65
set place_padding      1
set setup_margin       0
set hold_margin        15
set scan_hold_margin   8
set route_setup_margin 10
set eco_setup_margin   10

# Clock-pin slew at the slow corner reads about 1.19 times the typical corner's
# (75.8 against 63.5 ps in run 08), so 65 ps here keeps the typical corner
# under the specification's 60 ps
set eco_clock_slew     65

# The specification's port window: a register at a data port within 30 ps of
# its clock's mean arrival at every corner. The tree stage moves port
# registers beyond port_leaf_aim at either corner on the estimate onto leaves
# of their own (port_leaves.tcl), fed from nets with a load up to
# port_leaf_reach um from them. The aim keeps 5 ps for the estimate's error;
# moving every register beyond 20 ps put seven new leaves on one gate's first
# net and left 147 port registers out of the window on the estimate. This
# form (trial B of record 27) passed the window at extraction on the base
# outline; leaves standing at their feed instead (trial C) failed it at SS
# and failed the clock-pin slew.
set port_window        30.0
set port_leaf_aim      25.0
set port_leaf_reach    80.0
set port_leaf_passes   4

set signal_layers      {M2 M7}
set clock_layers       {M4 M7}
