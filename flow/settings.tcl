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
# The outline was fixed at RTL freeze, from 46% of the first floorplan's placeable area
set core_size {2467.44 1542.24}
set die_margin 5.0                         ;# die edge to core on every side
set freeze_utilization 46.10               ;# percent, first floorplan's placeable area
# Macro rows from north to south, each listed west to east. Every macro stands in R0, port 0 south.
set macro_rows {
  north  {u_sram_r.u_macro u_sram_m0.u_macro u_sram_m1.u_macro}
  middle {u_sram_w0.u_macro u_sram_w1.u_macro}
  south  {u_sram_v0.u_macro u_sram_v1.u_macro u_sram_w2.u_macro}
}
set middle_row_align {at 406.87 1788.67}    ;# macro centres, um: W0 at the west end, W1 150 um short of the east end
set macro_gap 60.0                         ;# between facing short edges, and beside an outer one
set south_channel 45.0                     ;# placement rows under the south row's write ports
set corridor_width 132.0                   ;# pass-through pins and stages, along the east edge
set macro_halo 5.0                         ;# hard, on every side
set macro_edge_grid {6.9 0.8}              ;# macro top edges sit 0.8 um above a multiple of 6.9 um
set band_reach 20.0                        ;# a gap band spans the used pins' heights and this much more
set channel_rows 3                         ;# rows under the south row open to global placement
set edge_pin_layer {west met3 east met3 north met2 south met2}
set edge_pin_tracks 2                      ;# pin pitch in tracks of the pin layer
set side_pin_centre {west south_street east middle}
set corridor_margin 2.0

# REGIONS
# Units go to named spots of the floorplan: a street under or over a macro, the opening, the corridor or
# the east ends of the outer rows. The first pattern that matches a register wins, and the other cells
# follow their nets. The spots serve the crossing count.
set region_units {
  u_passthrough.* corridor  u_reset_sync_dec.* corridor  u_output_framer.* east
  u_front_end.u_nco.* {south_street u_sram_v1.u_macro}  u_front_end.u_rotator.* {south_street u_sram_v1.u_macro}
  u_front_end.window_* {south_street u_sram_v1.u_macro}  u_front_end.request_* {south_street u_sram_v0.u_macro}
  u_front_end.* {south_street u_sram_v0.u_macro}  u_config_parser.* {south_street u_sram_v0.u_macro}
  u_reset_sync_core.* {south_street u_sram_v0.u_macro}
  u_engine0.* {south_street u_sram_w0.u_macro}  g_engine1.u_far_read1.* {north_street u_sram_w1.u_macro}
  g_engine1.* {south_street u_sram_w1.u_macro}  u_far_read0.* {north_street u_sram_w0.u_macro}
  u_bin_processor.* {north_street u_sram_m0.u_macro u_sram_m1.u_macro}  u_scheduler.* {north_street u_sram_w0.u_macro}
  u_subtractor.* {south_street u_sram_w2.u_macro}
}
set region_net_limit 64                    ;# wider nets are left out of the assignment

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
set strap4_pitch 160.0                     ;# met4 straps wherever no macro stands
set gap_strap_step 20.0                    ;# met4 straps in the gaps, VDD and VSS alternating
set strap5_width 3.2
set strap5_pitch 108.8                     ;# met5 straps across the die, VDD to VDD

# PLACEMENT
set place_density 0.70
set street_density 50                      ;# percent of a street section beside a middle-row macro open to placement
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
# Capacity held back from global routing on each layer, for pin access on met1 and met2. met2 holds back
# the platform's 0.2: with 0.35 the vertical layers ran short beside the macro rows and the router sent
# nets straight over the macros, where only met5 remains and the detailed router crossed them on met5.
# On run 19's tree database, 0.35, 0.25, 0.20 and 0.15 on met2 gave 6,274, 3,085, 2,097 and 1,919 cells of
# overflow, and 0.20 left 27,779 detailed-routing violations after four passes against 31,086 (run 20).
set route_adjustments {met1 0.45 met2 0.20 met3 0.10 met4 0.10 met5 0.0}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_threads 14

# FILL
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
