# design
set top midge_pdec
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_cells {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32}

# libraries
proc corner_libs {corner} {
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach kind {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend libs $::lib_dir/asap7sc7p5t_[format $kind $vt $corner]
        }
    }
    foreach macro $::macro_cells {
        lappend libs $::lib_dir/$macro.lib
    }
    return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
# flow/macro_views.tcl writes the run-time copy of the channel buffer's LEF into view_dir
set view_dir build/midge_pdec/views
foreach macro $macro_cells {
    if {$macro eq "fakeregfile_128x64"} {
        lappend cell_lefs $view_dir/$macro.lef
    } else {
        lappend cell_lefs $platform_dir/lef/$macro.lef
    }
}
set cell_gds [lmap flavour {L R SL} { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $flavour }]
set klayout_tech $platform_dir/KLayout/asap7.lyt
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set sdc_file constraints/midge_pdec.sdc
set asynchronous_inputs {rst_n apb_presetn}

# barred cells
# flops are LVT only. DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come from the layout's swap.
# The x1p and xp sizes are barred as in the platform, since their pins crowd the tracks.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*}

# floorplan
# The outline was sized at RTL freeze from the base netlist with scan flops, plus the macros, at 44%, and is fixed
# from then on, for both revisions. The die is 105.678 x 211.356 um.
set netlist_utilization 0.44
set netlist_utilization_max 0.48
set core_width 101.358
set core_height 207.090
set core_margin 2.16
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set m4_pitch 0.048
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_layer M1
set max_layer M7
set min_signal_layer M2
set max_signal_layer M7

# power grid
set grid_script flow/grid.tcl

# the first M7 strap pair's offset from the core's west edge, in um; the pairs repeat every 10.8 um
set m7_strap_offset 1.2

# macros
# pin sides get the wider halo, for the hold buffers on the macro inputs.
set macro_halo 2.0
set macro_pin_halo 4.0
set channel_buffer_offset 4.0
set traceback_offset 6.0

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch_vertical 0.384
set pin_pitch_horizontal 0.144
set pin_length 0.5
set south_band 45.0

# placement
# the pass-through's first stage stays this near the west edge and its second this near the east edge.
set place_density 0.62
set passthru_reach 20.0
set placed_utilization_max 0.58

# scan
# chains are numbered by clock in this order, and the constraints time scan_in[0] and scan_out[0] on apb_pclk
set scan_chains 16
set scan_clocks {apb_pclk clk}
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_out_gate AND2x2_ASAP7_75t_L

# spare cells, by cell and cluster grid
set spare_plan flow/spare_plan.tcl

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L

# repair, in ps
set setup_margin 20
set route_setup_margin 10
set hold_margin 10

# Sign-off's extraction read slews up to 11% over the flow's own on long repair-buffer nets, so design rules are
# repaired with this margin, in percent.
set design_margin 20

# routing
set routing_adjustments {M2 0.5 M3 0.4 M4-M7 0.2}

# finish
# each threshold flavour has its own implant, so the gaps beside its cells take its own fillers
set filler_cells [concat {*}[lmap flavour {L R SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]

# a level's own settings on top of the block's
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

# the layout tool's own options to OpenROAD's commands
source tools/layout.tcl
