# Vitrel-DEM flow settings

# Design and kit
set design_name vitrel_dem
set thread_count 8
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set cell_dir $pdk_ref/sky130_fd_sc_hd
set sram_dir $pdk_ref/sky130_sram_macros
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set site_name unithd
set site_width 0.46
set row_height 2.72
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set sram_masters {
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_2kbyte_1rw1r_32x512_8
}

# Corner and modes
set setup_corner ss_100C_1v60
set sdc_func constraints/vitrel_dem_func.sdc
set sdc_shift constraints/vitrel_dem_shift.sdc

# Cells kept out of synthesis
set synth_dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkbuf_*
    sky130_fd_sc_hd__clkinv_*
    sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__conb_1
    sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__sdl*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__dfrbp_*
    sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__dfbbp_*
}

# Synthesis
set acs_width 64
set synth_delay_ps 12000

# Scan: each flop type and its scan twin, then the chains of each clock tree
set scan_twins {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfrtn sky130_fd_sc_hd__sdfrtn
    sky130_fd_sc_hd__dfbbn sky130_fd_sc_hd__sdfbbn
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_trees {
    core u_clock_reset.core_root.mux_cell 5
    adc  u_clock_reset.adc_root.mux_cell  1
    ring u_clock_reset.ring_root.mux_cell 1
    ts   u_clock_reset.ts_root.mux_cell   1
}

# Floorplan: the outline frozen at RTL freeze (44.06% starting utilization, 1.5:1, long side east-west)
set start_utilization 0.44
set utilization_tolerance 0.005
set aspect_ratio 1.5
set core_x0 9.66
set core_y0 10.88
set core_width 2468.36
set core_height 1645.60
set die_margin_x 9.66
set die_margin_y 10.88
set macro_channel 60.0
set macro_halo 10.0
set tap_distance 14

# Macro places from the core origin: label, instance, x and y of the lower left, orientation
# Each candidate keeps the data flow (ADC west, stream memory north, TS east, ring south). The chosen one is the
# default; FLOORPLAN selects another for a trial.
set floorplans {
    L {
        M1 u_carrier_recovery.symbol_buffer.macro  45.54 1185.92 MX
        M2 u_traceback.survivor_even.macro        585.58 1185.92 MX
        M3 u_traceback.survivor_odd.macro        1125.62 1185.92 MX
        M5 u_ts_fifo.packet_buffer_low.macro     1725.00   59.84 R0
        M6 u_ts_fifo.packet_buffer_high.macro    1725.00  576.64 MX
        M4 u_rs_decoder.codeword_buffer.macro    1952.70 1093.44 R0
    }
    east {
        M1 u_carrier_recovery.symbol_buffer.macro  402.04   59.84 R0
        M5 u_ts_fifo.packet_buffer_low.macro      961.86   59.84 R0
        M6 u_ts_fifo.packet_buffer_high.macro    1725.00   59.84 R0
        M2 u_traceback.survivor_even.macro        833.06 1185.92 MX
        M3 u_traceback.survivor_odd.macro        1392.88 1185.92 MX
        M4 u_rs_decoder.codeword_buffer.macro    1952.70 1136.96 MX
    }
    grid {
        M1 u_carrier_recovery.symbol_buffer.macro 1144.94   59.84 R0
        M5 u_ts_fifo.packet_buffer_low.macro     1725.00   59.84 R0
        M2 u_traceback.survivor_even.macro       1144.94  576.64 MX
        M6 u_ts_fifo.packet_buffer_high.macro    1725.00  576.64 MX
        M3 u_traceback.survivor_odd.macro        1144.94 1093.44 R0
        M4 u_rs_decoder.codeword_buffer.macro    1952.70 1093.44 R0
    }
}
set floorplan_name L
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne ""} {
    set floorplan_name $::env(FLOORPLAN)
}
set macro_plan [dict get $floorplans $floorplan_name]

# Pins: edge, layer, span along the edge as fractions of the core side, then the ports
set pin_layer {north met2 south met2 east met3 west met3}
set pin_groups {
    west  0.010 0.035 {clk_core rst_core_n}
    west  0.440 0.560 {clk_adc rst_adc_n ADC_I[*] ADC_Q[*]}
    north 0.620 0.820 {SM_WR_EN SM_WR_ADDR[*] SM_WR_DATA[*] SM_RD_EN SM_RD_ADDR[*] SM_RD_DATA[*]}
    east  0.450 0.550 {TS_CLK TS_DATA[*] TS_VALID TS_SYNC}
    south 0.065 0.135 {clk_ring rst_ring_n RING_IN_DATA[*] RING_IN_STROBE RING_OUT_DATA[*] RING_OUT_STROBE}
    south 0.010 0.055 {clk_scan test_mode scan_en scan_in[*] scan_out[*]}
}

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_width 1.6
set met4_pitch 55.2
set met4_offset 13.8
set met5_pitch 54.4
set met5_offset 13.6

# Placement
set place_density 0.55
set channel_blockage_max_width 120.0
set signal_wire_layer met2
set clock_wire_layer met4
set repair_dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkbuf_*
    sky130_fd_sc_hd__clkinv_*
    sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
}

# Clock tree trial for clk_core
set core_clock_port clk_core
set core_clock_mux u_clock_reset.core_root.mux_cell
set core_mux_master sky130_fd_sc_hd__mux2_8
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 600.0
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_options {-sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 150 -balance_levels -distance_between_buffers 300}
set insertion_limit 3.5
set insertion_move_floorplan 3.3

# Routing, for the later stages
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set grid_layers {met4 met5}
