include = ["signoff/pcc_eco.limits.toml", "signoff/coverage.toml"]
design = "design_eco.json"

# The ECO keeps the base flow's SRAM views
[vars]
flow = "build/flow"

# ECO DATABASE
# The ECO layout script adds its own tables here: [files] (the patched RTL's
# synthesis, the ECO's odb and gds), [frozen] (start = the base routed
# database), [power] (the base's supply sources) and the goals on the figures
# cells_added (at most 150) and cells_moved (at most 300).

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
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# BENCH, COVERAGE AND MUTANTS
