include = "signoff/pcc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

# MACROS
# The flow's copy of the abstract gives every input an antenna gate area, which the kit's LEF lacks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_sram_*.u_macro/addr0", "u_sram_*.u_macro/addr1", "u_sram_*.u_macro/wmask0"]
reason = "the macro's 0.04 ns transition limit on address and mask pins is met by no sky130hd cell; drivers beside the pins are held to the SDC's limit"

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
from = ["scan_en", "test_mode"]
reason = "test controls that the tester sets before each mode and holds throughout it"

# POWER
# Supply enters at both ends of every met5 strap, on the west and east die edges
[power]
mode = "func"
sources.VDD = [
  ["met5", 1.60, 20.64], ["met5", 2436.86, 20.64], ["met5", 1.60, 54.73], ["met5", 2436.86, 54.73],
  ["met5", 1.60, 75.04], ["met5", 2436.86, 75.04], ["met5", 1.60, 129.44], ["met5", 2436.86, 129.44],
  ["met5", 1.60, 183.84], ["met5", 2436.86, 183.84], ["met5", 1.60, 238.24], ["met5", 2436.86, 238.24],
  ["met5", 1.60, 292.64], ["met5", 2436.86, 292.64], ["met5", 1.60, 347.04], ["met5", 2436.86, 347.04],
  ["met5", 1.60, 401.44], ["met5", 2436.86, 401.44], ["met5", 1.60, 455.84], ["met5", 2436.86, 455.84],
  ["met5", 1.60, 510.24], ["met5", 2436.86, 510.24], ["met5", 1.60, 564.64], ["met5", 2436.86, 564.64],
  ["met5", 1.60, 619.04], ["met5", 2436.86, 619.04], ["met5", 1.60, 673.44], ["met5", 2436.86, 673.44],
  ["met5", 1.60, 726.57], ["met5", 2436.86, 726.57], ["met5", 1.60, 782.24], ["met5", 2436.86, 782.24],
  ["met5", 1.60, 799.93], ["met5", 2436.86, 799.93], ["met5", 1.60, 836.64], ["met5", 2436.86, 836.64],
  ["met5", 1.60, 891.04], ["met5", 2436.86, 891.04], ["met5", 1.60, 945.44], ["met5", 2436.86, 945.44],
  ["met5", 1.60, 999.84], ["met5", 2436.86, 999.84], ["met5", 1.60, 1054.24], ["met5", 2436.86, 1054.24],
  ["met5", 1.60, 1108.64], ["met5", 2436.86, 1108.64], ["met5", 1.60, 1163.04], ["met5", 2436.86, 1163.04],
  ["met5", 1.60, 1217.44], ["met5", 2436.86, 1217.44], ["met5", 1.60, 1271.84], ["met5", 2436.86, 1271.84],
  ["met5", 1.60, 1326.24], ["met5", 2436.86, 1326.24], ["met5", 1.60, 1380.64], ["met5", 2436.86, 1380.64],
  ["met5", 1.60, 1435.04], ["met5", 2436.86, 1435.04], ["met5", 1.60, 1471.77], ["met5", 2436.86, 1471.77],
  ["met5", 1.60, 1489.44], ["met5", 2436.86, 1489.44],
]
sources.VSS = [
  ["met5", 1.60, 51.33], ["met5", 2436.86, 51.33], ["met5", 1.60, 102.24], ["met5", 2436.86, 102.24],
  ["met5", 1.60, 156.64], ["met5", 2436.86, 156.64], ["met5", 1.60, 211.04], ["met5", 2436.86, 211.04],
  ["met5", 1.60, 265.44], ["met5", 2436.86, 265.44], ["met5", 1.60, 319.84], ["met5", 2436.86, 319.84],
  ["met5", 1.60, 374.24], ["met5", 2436.86, 374.24], ["met5", 1.60, 428.64], ["met5", 2436.86, 428.64],
  ["met5", 1.60, 483.04], ["met5", 2436.86, 483.04], ["met5", 1.60, 537.44], ["met5", 2436.86, 537.44],
  ["met5", 1.60, 591.84], ["met5", 2436.86, 591.84], ["met5", 1.60, 646.24], ["met5", 2436.86, 646.24],
  ["met5", 1.60, 700.64], ["met5", 2436.86, 700.64], ["met5", 1.60, 729.97], ["met5", 2436.86, 729.97],
  ["met5", 1.60, 755.04], ["met5", 2436.86, 755.04], ["met5", 1.60, 796.53], ["met5", 2436.86, 796.53],
  ["met5", 1.60, 809.44], ["met5", 2436.86, 809.44], ["met5", 1.60, 863.84], ["met5", 2436.86, 863.84],
  ["met5", 1.60, 918.24], ["met5", 2436.86, 918.24], ["met5", 1.60, 972.64], ["met5", 2436.86, 972.64],
  ["met5", 1.60, 1027.04], ["met5", 2436.86, 1027.04], ["met5", 1.60, 1081.44], ["met5", 2436.86, 1081.44],
  ["met5", 1.60, 1135.84], ["met5", 2436.86, 1135.84], ["met5", 1.60, 1190.24], ["met5", 2436.86, 1190.24],
  ["met5", 1.60, 1244.64], ["met5", 2436.86, 1244.64], ["met5", 1.60, 1299.04], ["met5", 2436.86, 1299.04],
  ["met5", 1.60, 1353.44], ["met5", 2436.86, 1353.44], ["met5", 1.60, 1407.84], ["met5", 2436.86, 1407.84],
  ["met5", 1.60, 1462.24], ["met5", 2436.86, 1462.24], ["met5", 1.60, 1475.17], ["met5", 2436.86, 1475.17],
  ["met5", 1.60, 1516.64], ["met5", 2436.86, 1516.64],
]

# BENCH, COVERAGE AND MUTANTS
