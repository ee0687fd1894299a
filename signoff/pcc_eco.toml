include = ["signoff/pcc_eco.limits.toml", "signoff/coverage.toml"]
design = "design_eco.json"

# The base's routed database and SRAM views, and the ECO's own layout (-D flow=FOLDER for another base)
[vars]
flow = "build/flow"
eco = "build/eco/flow"

# ECO DATABASE
# The patched RTL's synthesis is the reference for equivalence; scan, tree and repair cells are the base's
[files]
synth = "build/eco/synth/patched/cells.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[frozen]
start = "$flow/final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["adapt*12*", "adapt*13*", "adapt*14*", "adapt*15*"]
reason = "the four threshold flops of ADAPT[15:12] join an existing clk_core leaf beside the skip logic as new sinks, with hold multiplexers in place of the ADAPT clock gate"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS OUTSIDE THEIR OWN MODE
# Scan ports are live in functional operation too, and functional ports in shift; both keep a budget there
[[timing.port]]
name = "scan_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# SCAN ENABLE
# The tester switches it between load, capture and unload, so it keeps the scan ports' budget in shift
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# MACROS
# The flow's copy of the abstract gives every input an antenna gate area, which the kit's LEF lacks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in_core", "scan_out_core", "scan_in_dec", "scan_out_dec"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis; the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate to another"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, released through u_reset_sync_core"

[[crossing]]
scheme = "reset"
from = ["rst_dec_n"]
modes = ["func"]
reason = "asynchronous decoder reset, released through u_reset_sync_dec"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dec_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets inactive while it shifts"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test control that the tester sets before each mode and holds throughout it"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable, held low in functional operation; the shift mode times it as an input against clk_core, with clk_dec timed together"

# POWER
# Supply enters at both ends of every met5 strap, on the west and east die edges. The source list is
# flow/pdn.tcl's table ($flow/power_sources.toml), and must equal the one in signoff/pcc.toml, because
# the ECO keeps the base's grid; both are copied again when the floorplan changes.
[power]
mode = "func"
sources.VDD = [
  ["met5", 1.60, 20.64], ["met5", 2475.96, 20.64], ["met5", 1.60, 102.24], ["met5", 2475.96, 102.24],
  ["met5", 1.60, 211.04], ["met5", 2475.96, 211.04], ["met5", 1.60, 319.84], ["met5", 2475.96, 319.84],
  ["met5", 1.60, 428.64], ["met5", 2475.96, 428.64], ["met5", 1.60, 537.44], ["met5", 2475.96, 537.44],
  ["met5", 1.60, 646.24], ["met5", 2475.96, 646.24], ["met5", 1.60, 755.04], ["met5", 2475.96, 755.04],
  ["met5", 1.60, 863.84], ["met5", 2475.96, 863.84], ["met5", 1.60, 972.64], ["met5", 2475.96, 972.64],
  ["met5", 1.60, 1081.44], ["met5", 2475.96, 1081.44], ["met5", 1.60, 1190.24], ["met5", 2475.96, 1190.24],
  ["met5", 1.60, 1299.04], ["met5", 2475.96, 1299.04], ["met5", 1.60, 1407.84], ["met5", 2475.96, 1407.84],
  ["met5", 1.60, 1516.64], ["met5", 2475.96, 1516.64],
]
sources.VSS = [
  ["met5", 1.60, 47.84], ["met5", 2475.96, 47.84], ["met5", 1.60, 156.64], ["met5", 2475.96, 156.64],
  ["met5", 1.60, 265.44], ["met5", 2475.96, 265.44], ["met5", 1.60, 374.24], ["met5", 2475.96, 374.24],
  ["met5", 1.60, 483.04], ["met5", 2475.96, 483.04], ["met5", 1.60, 591.84], ["met5", 2475.96, 591.84],
  ["met5", 1.60, 700.64], ["met5", 2475.96, 700.64], ["met5", 1.60, 809.44], ["met5", 2475.96, 809.44],
  ["met5", 1.60, 918.24], ["met5", 2475.96, 918.24], ["met5", 1.60, 1027.04], ["met5", 2475.96, 1027.04],
  ["met5", 1.60, 1135.84], ["met5", 2475.96, 1135.84], ["met5", 1.60, 1244.64], ["met5", 2475.96, 1244.64],
  ["met5", 1.60, 1353.44], ["met5", 2475.96, 1353.44], ["met5", 1.60, 1462.24], ["met5", 2475.96, 1462.24],
]

# BENCH, COVERAGE AND MUTANTS
