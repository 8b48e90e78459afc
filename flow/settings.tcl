# Layout settings shared by the stages, read before each stage's own commands

# Platform
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set design perentie_psa

# Threshold flavours
# LVT comes first: it gives the flops, tie cells and clock buffers. SLVT is limited
# to a quarter of the cells by the specification.
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set primary_vt L

set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Macros, each with one typical Liberty view
set macro_masters {fakeram_256x128 fakeram7_2048x39 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# Liberty by corner
foreach {corner tag} {slow SS fast FF typical TT} {
    set lib_files($corner) {}
    foreach vt $vt_flavours {
        set vt_name [dict get $vt_names $vt]
        lappend lib_files($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt_name}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt_name}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
    }
}

# Cells kept out of synthesis
# DFFHQx4 has no scan twin, and the flops and clock gates of the other flavours
# would leave the register tree on two thresholds.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFLQN*_ASAP7_75t_R DFFLQN*_ASAP7_75t_SL
    DFFASRHQN* DHL* DLL*}

# Cells kept out of layout repair
# Repair may size flops, scan flops and clock gates, but only within LVT.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFLQN*_ASAP7_75t_R DFFLQN*_ASAP7_75t_SL
    SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*}

# Floorplan
# The outline was fixed at the RTL freeze from the synthesized cells with scan
# and the macros at 52% of the core, height over width 1.5. It no longer
# follows the netlist, so the pins and the M7 bands that the chip reserves
# stay put, and the floorplan reports the utilization that results.
set core_width 185.166
set core_height 277.830
set core_margin 2.16
set core_utilization 0.52
set core_aspect 1.5
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tap_distance 25
set macro_halo 2.0
set pin_channel 12.0
set row_min_width 14.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set host_pin_span 1.0
set tag_state_side west
set tag_band_clearance 0.3

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25

# Power grid
set rail_width 0.018
set m8_width 0.288
set m8_row_pairs 3
set m9_width 1.7
set m9_pitch 5.4
# Every macro rail keeps its stack. The bank buses run in the middle band and
# the pin channels rather than on M6 over the macro rows, so the stacks take
# no M6 tracks that the signals need there.
set macro_stack_step {fakeram_256x128 1 fakeram7_2048x39 1 fakeregfile_64x64 1}
set tag_state_stack_columns 8
set bump_pitch 50.0
set bump_pad 16.0
set bump_columns_shared 0

# Placement
set place_density 0.62
set place_routability_driven 0
# Timing-driven placement buffers and sizes while it spreads the cells, and keeps
# what it did below this overflow; empty for the placer's default.
set place_keep_resize ""
# The aligner's row registers and the cells that read the banks stand in two
# strips at the mouths of the bank pin channels, for the high halves under the
# north row and for the low halves over the south row, from the west side of
# the bank 0 and 1 channel to the east side of the bank 2 and 3 channel.
set bank_strip 10.0
set bank_strip_repair 0
set hold_margin 10
set setup_margin 0
set tie_cells [list TIEHIx1_ASAP7_75t_$primary_vt/H TIELOx1_ASAP7_75t_$primary_vt/L]

# Spare cells
# Release 2.1 adds them to a placed database in a stage of its own, with the
# flop's clock tied. A base that has them from the start adds them at placement,
# before the chains are stitched, and chains the flop on spare_flop_clock.
set spare_pitch 25.0
set spare_snap_limit 12.0
set spares_at_placement 0
set spare_flop_chained 0
set spare_flop_clock clk_core
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Scan
set scan_chains 16
# Chains by clock port and count, numbered in this order (0 to 9 on clk_core)
set chain_ports {clk_core 10 hclk 1 clk_link 1 rx_fclk[0] 1 rx_fclk[1] 1 rx_fclk[2] 1 rx_fclk[3] 1}
set sync_first_stage {*.stage1_q*}

# Stage databases, build/flow unless a grade names its own folder
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# Clock tree
# SLVT buffers keep clk_core's insertion at the slow corner well inside the
# specification's 350 ps. Clock wires are estimated on M5, where they will run.
set clock_wire_layer M5
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 30
set tree_options {}
set clock_ndr half
set macro_clock_pins {clk wclk rclk}
set macro_clock_offset 0.0
set lane_buffer BUFx12_ASAP7_75t_L
set sram_clock_gate ICGx4_ASAP7_75t_SL
set capture_buffer BUFx12_ASAP7_75t_L
# The fast grade (FLOW_GRADE fast) keeps each capture leaf within 70 ps of its
# lane's leaves, because a lane tree one level deeper than the others left lane
# 2's capture flops 67 ps below the lane's mean, against sign-off's 62.5 ps (5% of
# the lane period). At this stage the placement estimate puts the leaves 6 to
# 11 ps further from the capture leaf than the routed layout does, so 70 ps here
# stands for about 60 ps there. Release 1.1 is built as released.
set capture_mean_window [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "fast" ? 70.0 : ""}]
set clock_hold_margin 5
# Hold repair at the clock and global route stages pads only the ends that miss
# the margin where hold_missed_only is set; the tool's option is in its hook file.
set hold_missed_only 0
set hold_options {}

# Transmit lanes
# The forwarded clock must fall within lane_window of its data at the pins, less
# the SDC's setup and hold uncertainty of tx_fclk.
set lane_window 40
set lane_setup_uncertainty 37.5
set lane_hold_uncertainty 8
set lane_delay_cell BUFx2_ASAP7_75t_SL
set lane_delay_limit 12
set lane_scan_buffer BUFx2_ASAP7_75t_L
set lane_nets_kept 0

# Global and detailed route
# Over the macro rows only M6 runs east to west, and a quarter of its tracks
# held back left a few gcells there over by one track.
set route_layer_adjustments {M6 0.10}
# Over the macro rows M6 is left to the via stacks and to signals that have
# no other way, so that the buses take the band and the channels.
set macro_row_m6_adjustment 0.3
set route_iterations 64

# Final layout
set final_dir $build_dir/final
# Each threshold flavour has fillers of its own, and a gap takes those of its neighbours.
set filler_cells {}
foreach vt $vt_flavours {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt $vt_flavours {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# A derivative's own settings, read over these
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

# Options that only the installed layout tool takes, from its hook file
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
