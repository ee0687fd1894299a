kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.0

[timing]
max_delay_ns = 5.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.2
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_dec"
modes = ["func"]
period_ns = 10.4
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_dec"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_4"
load_ff = 20

[[goal]]
figure = "bench_block_cycles"
max = 10000

[[goal]]
figure = "bench_latency_cycles"
max = 3500

[[goal]]
figure = "die_area_um2"
max = 3847948
