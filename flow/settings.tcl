# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set site unithd
set slow_libs [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib]
set fast_libs [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# MACROS
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_lef $::env(FLOW_OUT)/views/$macro_master.lef
set macro_lib $::env(FLOW_OUT)/views/${macro_master}_TT_1p8V_25C.lib
set macro_fast_lib $::env(FLOW_OUT)/views/${macro_master}_TT_1p8V_25C_fast.lib

# FLOORPLAN
set target_utilization 0.46
set aspect_ratio 1.6                       ;# core width over height
set die_margin 5.0                         ;# die edge to core on every side
set macro_columns {
  {u_sram_v0.u_macro u_sram_v1.u_macro}
  {u_sram_w0.u_macro u_sram_w2.u_macro}
  {u_sram_r.u_macro u_sram_w1.u_macro}
  {u_sram_m0.u_macro u_sram_m1.u_macro}
}
set port0_east {u_sram_w1.u_macro}
set macro_halo 10.0                        ;# on the long pin edges
set column_end_gap 20.0                    ;# end pins at the north and south ends
set column_middle_gap 62.1                 ;# 60 um between macros where the core allows, on the 6.9 um grid
set macro_edge_grid {6.9 0.8}              ;# macro top edges sit 0.8 um above a multiple of 6.9 um
set edge_pin_layer {west met3 east met3 north met2 south met2}
set edge_pin_tracks 2                      ;# pin pitch in tracks of the pin layer
set strip_e_margin 2.0
set strip_e_band 60.0                      ;# pass-through stages at each end of strip E
set strip_e_window 100.0                   ;# framer, each side of the middle of the out_ pins

# STRIPS
# Registers of these units take the strip; the first pattern that matches wins. Each SRAM wrapper's port
# logic sits on that port's face, and the far-port captures of W0 and W1 in strip C.
set strip_units {
  u_sram_v0.g_port1_reads.* B  u_sram_v1.g_port1_reads.* B  u_sram_v0.* A  u_sram_v1.* A
  u_sram_w0.g_port1_reads.* C  u_sram_w2.g_port1_reads.* C  u_sram_w0.* B  u_sram_w2.* B
  u_sram_w1.g_port1_reads.* C  u_sram_w1.* D  u_sram_r.* C  u_sram_m0.* D  u_sram_m1.* D
  u_v0_p0_select.* A  u_v1_p0_select.* A  u_w0_p0_select.* B  u_w2_p0_select.* B  u_w0_p1_select.* C
  u_w1_p0_select.* D  u_w1_p1_select.* C  u_r_p0_select.* C  u_m0_p0_select.* D  u_m1_p0_select.* D
  u_far_read0.* C  g_engine1.u_far_read1.* C
  u_front_end.u_nco.* B  u_front_end.u_rotator.* B  u_front_end.window_* B  u_front_end.request_* B
  u_front_end.valid_pipe* B  u_front_end.block_* B
  u_front_end.rx_* A  u_front_end.ref_* A  u_front_end.running* A  u_front_end.slack* A
  u_front_end.delay_* A  u_front_end.step_* A  u_front_end.sample_held* A  u_config_parser.* A
  u_reset_sync_core.* A
  u_engine0.* B
  u_bin_processor.u_weight_update.* D  u_bin_processor.* C  u_subtractor.* C  u_scheduler.* C
  g_engine1.* D
  u_output_framer.* E  u_passthrough.* E  u_reset_sync_dec.* E
}
set strip_net_limit 64                     ;# wider nets are left out of the strip assignment

# PINS
set pin_sides {
  west  {clk_core rst_core_n rx_data[*] rx_valid ref_data[*] ref_tag ref_valid ref_ready
         scan_en test_mode scan_in_core[*] scan_out_core[*]}
  east  {out_data[*] out_tag out_valid}
  north {clk_dec rst_dec_n pt_in_valid pt_in_data[*] pt_credit_out[*] scan_in_dec scan_out_dec}
  south {pt_out_valid pt_out_data[*] pt_credit_in[*]}
}

# SCAN
set scan_twins {
  dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfxbp sdfxbp dfrbp sdfrbp dfsbp sdfsbp dfbbp sdfbbp edfxtp sedfxtp
  edfxbp sedfxbp
}
set scan_core_chains 16
set scan_dec_chains 1
set lockup_master sky130_fd_sc_hd__dlxtn_1

# POWER
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 40.0                      ;# met4 straps in the strips
set strap5_width 3.2
set strap5_pitch 54.4                      ;# met5 straps across the die
set macro_power_bars {vssd1 1.36 3.1 vccd1 4.76 6.5}   ;# met4 bars, distance from each macro end

# PLACEMENT
set place_density 0.62
set place_padding 1                        ;# sites each side in global placement, without which it diverged
set conb_padding 1

# REPAIR
set hold_margin 0.05
set setup_margin 0.0

# CLOCK TREE
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size 20
set cts_cluster_diameter 60
set gate_cluster 200.0                     ;# um, square served by one copy of a clock gate

# ROUTING
set min_routing_layer met1
set max_routing_layer met5
set power_layers {met4 met5}
set clock_min_routing_layer met3
# Capacity held back from global routing on each layer. The strips need nearly all of it: with 0.45 on
# met1 and 0.35 on met2 the demand on met1 was 103% of the capacity left.
set route_adjustments {met1 0.10 met2 0.10 met3 0.10 met4 0.10 met5 0.0}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_threads 14
# The detailed router stops after this many iterations and reports what is left. Each pass over the
# congested die takes about 25 minutes on 14 threads (run 10).
set route_iterations 2

# FILL
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
