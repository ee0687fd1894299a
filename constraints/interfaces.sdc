# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk_core clk_dec}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {rst_core_n rst_dec_n}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X \
  [get_ports {rx_* ref_data[*] ref_tag ref_valid pt_in_* pt_credit_in[*] scan_in_*}]
set_load 0.020 [get_ports {clk_core clk_dec rst_core_n rst_dec_n rx_* ref_* out_* pt_* scan_in_* scan_out_*}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so its own delays carry a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# TRANSITION LIMIT
# The SRAM address and mask pins also keep the macro's own 0.04 ns, which the driver chains beside them are built to meet
set_max_transition 1.0 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set dec_clock [at_mean_arrival clk_dec]

# RECEIVED SAMPLES
set_input_delay {*}$core_clock -max 5.5 [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {rx_data[*] rx_valid}]

# REFERENCE
set_input_delay {*}$core_clock -max 6.1 [get_ports {ref_data[*] ref_tag ref_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {ref_data[*] ref_tag ref_valid}]
set_output_delay {*}$core_clock -max 6.1 [get_ports ref_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ref_ready]

# CLEANED OUTPUT
set_output_delay {*}$core_clock -max 4.9 [get_ports {out_data[*] out_tag out_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {out_data[*] out_tag out_valid}]

# PASS-THROUGH
set_input_delay {*}$dec_clock -max 5.2 [get_ports {pt_in_data[*] pt_in_valid pt_credit_in[*]}]
set_input_delay {*}$dec_clock -min 0.0 [get_ports {pt_in_data[*] pt_in_valid pt_credit_in[*]}]
set_output_delay {*}$dec_clock -max 5.2 [get_ports {pt_out_data[*] pt_out_valid pt_credit_out[*]}]
set_output_delay {*}$dec_clock -min 0.0 [get_ports {pt_out_data[*] pt_out_valid pt_credit_out[*]}]

# SCAN
set_input_delay {*}$core_clock -max $scan_core_budget [get_ports {scan_in_core[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in_core[*]}]
set_output_delay {*}$core_clock -max $scan_core_budget [get_ports {scan_out_core[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out_core[*]}]
set_input_delay {*}$dec_clock -max $scan_dec_budget [get_ports scan_in_dec]
set_input_delay {*}$dec_clock -min 0.0 [get_ports scan_in_dec]
set_output_delay {*}$dec_clock -max $scan_dec_budget [get_ports scan_out_dec]
set_output_delay {*}$dec_clock -min 0.0 [get_ports scan_out_dec]

# RESETS
# Both resets are asynchronous at the pins; the bound covers the synchronizers and, in test mode, the bypass
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_dec_n}]
# An asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n rst_dec_n}]
