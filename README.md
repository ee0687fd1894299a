# Wantage-PCC: paired-carrier canceller

`pcc` removes our own carrier, returned by the satellite, from the received
composite ahead of the demodulator of the modem ASIC. It is a
frequency-domain adaptive filter of the overlap-save kind: 512-point
transforms in block floating point, 256 new samples a block, a Doppler
rotator and a fractional-delay ramp on the reference, a constrained gradient
and per-bin power normalization. The block is flat sky130hd at 82 MHz with
eight 512x32 SRAMs, and also carries the demodulator's 128-bit soft-decision
bus to the LDPC decoder on its own 96 MHz clock.

![routed layout of run 13: met1 blue, met2 red, met3 green, met4 ochre, met5 violet](runs/pcc_routed_run13.png)

The design is **not signed off**, in either revision. The RTL is final for
this release (commit `c8eba8f`). Run 13 moved the eight SRAMs from four
columns into three unrotated rows inside the fixed outline and took the
block to GDS and through `make signoff-run` and `make signoff-own`. The
sign-off command's verdict for `pcc` is SIGNOFF OPEN with
`signoff/pending` brought up to it: every check of the function, the
netlist, placement, the power grid, IR drop and parasitics passes, and
routing, antennas, DRC, LVS, slack, clocks and electrical stay open,
because global routing after the tree still overflows by 32,958 cells
over W0, W1, V0 and M1 and the streets beside them (run 13). The ECO
revision `pcc_eco` is laid out on that database without detailed routing
of its 125 changed nets, so it inherits every open item and adds their
opens.

## Targets and results

Figures before routing use placement parasitics, and sign-off figures
parasitics extracted from run 13's unfinished routing. Figures on SRAM
paths rest on the macro's typical-only timing view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| block time at 2.1 Msample/s | at most 10,000 cycles | 8,997 cycles | signoff bench (run 13) |
| output latency | at most 3,500 cycles | 12 cycles | signoff bench (run 13) |
| bench runs | all pass | 16 of 16 items | signoff bench (run 13) |
| coverage, lines and branches | 90% | 98.99% and 97.97% | signoff coverage (run 12; passed again in run 13) |
| mutants, full and control draws | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | signoff mutants (run 13) |
| die area | at most 3,847,948 um2 | 2,477.56 x 1,553.12 um, 3,847,948 um2 | signoff goals (run 13) |
| utilization at freeze | 46% of the first floorplan's placeable area | 46.10% (standard cells after scan replacement over the column floorplan's core less its column keep-outs) | run 12 |
| utilization of the row floorplan | reported beside the freeze figure | 35.78% (the same cells over the rows left after the macro halos, 1,433,352 um2) | `check-utilization` (run 13) |
| global routing overflow after the tree | none | 32,958 | run 13 (open) |
| setup WNS, extracted, func | 0 | -4.710 ns at ss (949 of 16,162 endpoints) | signoff slack (run 13, open) |
| hold WNS, extracted, func | 0 | -1.147 ns at ss, -0.905 ns at tt, -0.546 ns at ff, all on `pt_credit_out[1]` | signoff slack (run 13, open) |
| port skew | 0.5 ns | 0.774 ns clk_core, 1.873 ns clk_dec at ss | signoff clocks (run 13, open) |
| clk_dec insertion delay | at most 3.5 ns | 5.983 ns extracted on `pt_credit_out[1]`; 1.61 to 2.64 ns after the tree, placement estimate | `check-insertion` (run 13, open) |
| SRAM address and mask slew | 0.04 ns | 0.036 to 0.038 ns on all 149 driven pins, placement estimate | run 13 driver record |
| static IR drop | 3% per rail | 0.42% VDD, 0.37% VSS at 156.7 mW | signoff ir (run 13) |
| router violations | 0 | 211,945 from the router; 43,541 in the command's listing, 16,461 of them shorts | signoff routing (run 13, open) |
| DRC | 0 | 28,793 markers in 25 rules | signoff drc (run 13, open) |
| LVS | clean | 2,005 shorts, 9,379 wires at the SRAMs' inner met2 | signoff lvs (run 13, open) |
| antenna | 0 | 1,453 nets | signoff antenna (run 13, open) |
| pass-through stages | exactly two each way | two on all 133 bits | `check-passthrough` (run 13) |
| scan shift through every chain | pass | 17 chains, 7,483 flops, 122 lockup latches | `check-scan-shift` (run 13) |
| four-state outputs after reset | none unknown | none unknown on a rerun; one failing run inside `make signoff-own` | `fourstate` (run 13, see below) |
| equivalence, synthesis against the final netlist | pass | pass | signoff equiv (run 13) |
| ECO cells added and moved | at most 150 and 300 | 79 added, 0 moved | `eco.rpt` (run 13) |
| ECO equivalence to the changed RTL | pass | pass | signoff equiv of `pcc_eco` (run 13) |

The figures of run 13 come from commit `fbd6f9e` and the records that
follow it; the run record lists them with the tool's own lines.

## RTL freeze

The RTL is final at commit `c8eba8f`. Its synthesized cell area is
465,886 um2 (512,788 um2 with scan replacement). The outline was set then,
at 46% of the column floorplan's placeable area and 1.6:1, and is now
fixed: core 2,467.44 x 1,542.24 um, die 2,477.56 x 1,553.12 um. Coverage
runs in CI from this commit on.

## Revisions

| revision | what it is | state |
|---|---|---|
| `pcc` | the base | SIGNOFF OPEN, open items in `signoff/pending` |
| `pcc_eco` | adds the ADAPT[15:12] threshold that skips a bin's weight update | layout ECO on run 13's database: 79 cells added, none moved, frozen tree and netlist equivalence pass; the changed nets are globally routed only, so parasitics, LVS and timing fail on their opens |

## What is open

- Routing. The three-row floorplan still overflows in global routing
  after the tree (32,958, against 58,562 for the column floorplan with
  less capacity held back). The engines, the bin processor and the front
  end crowd the streets beside their macros, and the placer puts the front
  end at the east end of the south street. Two detailed-routing passes
  leave 211,945 violations, and DRC, LVS and antennas follow from them.
- Timing. No repair runs after global routing while it overflows. The
  worst setup path crosses the north street from W1's port 1 to the bin
  processor, and every hold and insertion miss sits on one `clk_dec`
  leaf that the unfinished route left open.
- The review finding FR-2 (street capacity, doc/design_review.rst) stands:
  moving W1 so that its port-1 pins lie under the bin processor was not
  tried.
- `make handoff` stops at the Liberty models: its own extraction leaves
  385 drivers unannotated at every corner, while sign-off's extraction
  annotates every loaded net.
- The ECO's changed nets are not detail-routed: a routed ECO round took
  about an hour on the old database and was not run on run 13's.
- The four-state simulation of the final netlist failed once inside
  `make signoff-own` and passed twice when run alone with the same command.
  The cause is not found.
- Four mutants of the full draw (26 of 30 caught) and three of the control
  draw (17 of 20) survive (signoff mutants, run 13), within the limits.

## Using it

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy and pytest, and the sky130A PDK under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model tests, signoff's lock, design, bench, coverage and mutant checks, and the flow through global placement with its checks |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make function` | signoff's function checks alone |
| `make place` | synthesis, floorplan, scan, taps, power grid and global placement, then `signoff run --early` and the floorplan check |
| `make flow-detail` | timing repair at the slow and fast corners and detailed placement |
| `make flow-cts`, `flow-route` | clock trees with clock gate copies and repair, then global routing |
| `make flow-final` | detailed routing, fill, final database and GDS |
| `make flow-routed-picture` | the routed layout picture from the GDS |
| `make eco-bench`, `eco-function` | the ECO revision's bench, coverage and mutants on the patched copy of the RTL |
| `make eco-layout`, `eco-gds` | the layout ECO on the base's routed database, and its GDS |
| `make handoff-eco` | the hand-off views of `pcc_eco` |
| `make handoff` | abstract, netlists, pin list, Liberty and SPEF per corner, SDC per mode |
| `make check-own`, `check-own-selftest` | scan shift simulation, utilization, clk_dec insertion, pass-through stages, and their bad inputs |
| `make fourstate`, `fourstate-selftest` | four-state Icarus simulation after reset, and its bad input |
| `make signoff` | all of the above from a clean checkout for both revisions: the base to GDS, the ECO layout, the hand-off views, `signoff run --record` on `pcc` and `pcc_eco`, and the own checks on both |
| `make flow-picture` | the placement picture; `PICTURE_CONGESTION=build/flow/route_congestion.rpt` marks the overflow |

`build/` holds every output and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pcc` |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by `model/make_cases.py` and `model/make_eco_cases.py`, and the bad inputs of the own checks |
| `eco/` | the ECO revision's RTL and bench patch, its patch-point search and its layout stage |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | table generators, the floorplan check and the own checks |
| `mk/` | make rules of the own checks, the four-state simulation and the hand-off views |
| `signoff/` | signoff configuration, locked limits and the list of open items |
| `doc/` | specification, interface, floorplan and budgets, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
