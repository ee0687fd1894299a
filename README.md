# Wantage-PCC: paired-carrier canceller

`pcc` removes our own carrier, returned by the satellite, from the received
composite ahead of the demodulator of the modem ASIC. It is a
frequency-domain adaptive filter of the overlap-save kind: 512-point
transforms in block floating point, 256 new samples a block, a Doppler
rotator and a fractional-delay ramp on the reference, a constrained gradient
and per-bin power normalization. The block is flat sky130hd at 82 MHz with
eight 512x32 SRAMs, and also carries the demodulator's 128-bit soft-decision
bus to the LDPC decoder on its own 96 MHz clock.

![routed layout of run 14: met1 blue, met2 red, met3 green, met4 ochre, met5 violet](runs/pcc_routed_run14.png)

The design is **not signed off**, in either revision. The RTL is final for
this release (commit `c8eba8f`). The eight SRAMs stand in three unrotated
rows inside the fixed outline (run 13). Run 14 made them whole
obstructions below met5, ordered the scan chains by placement and raised
the placement density to 0.70, then took the block to GDS and through the
sign-off command, the own checks and the hand-off. The command's verdict
for `pcc` is SIGNOFF OPEN with `signoff/pending` brought up to it: every
check of the function, the netlist, placement, the power grid, IR drop
and parasitics passes, and routing, antennas, DRC, LVS, slack, clocks and
electrical stay open, because global routing after the tree still
overflows by 29,858 cells over W1, M1 and the east corridor and beside W0
and V0 (run 14), and the detailed route is unfinished. The ECO revision
`pcc_eco` is laid out on that database with its changed nets detail-routed,
so it inherits every open item of the base.

## Targets and results

Figures before routing use placement parasitics, and sign-off figures
parasitics extracted from run 14's unfinished routing. Figures on SRAM
paths rest on the macro's typical-only timing view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| block time at 2.1 Msample/s | at most 10,000 cycles | 8,997 cycles | signoff bench (run 14) |
| output latency | at most 3,500 cycles | 12 cycles | signoff bench (run 14) |
| bench runs | all pass | 16 of 16 items | signoff bench (run 14) |
| coverage, lines and branches | 90% | 98.99% and 97.97% | signoff coverage (run 14) |
| mutants, full and control draws | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | signoff mutants (run 14) |
| die area | at most 3,847,948 um2 | 2,477.56 x 1,553.12 um, 3,847,948 um2 | signoff goals (run 14) |
| utilization at freeze | 46% of the first floorplan's placeable area | 46.10% (standard cells after scan replacement over the column floorplan's core less its column keep-outs) | run 12 |
| utilization of the row floorplan | reported beside the freeze figure | 35.78% (the same cells over the rows left after the macro halos, 1,433,352 um2) | `check-utilization` (run 14) |
| global routing overflow after the tree | none | 29,858 | run 14 (open) |
| setup WNS, extracted, func | 0 | -7.940 ns at ss (891 of 16,148 endpoints); tt and ff pass | signoff slack (run 14, open) |
| hold WNS, extracted, func | 0 | -0.887 ns at ss, -0.597 ns at tt, -0.298 ns at ff (216 to 466 endpoints) | signoff slack (run 14, open) |
| port skew | 0.5 ns | 1.332 ns clk_core, 1.611 ns clk_dec at ss | signoff clocks (run 14, open) |
| clk_dec insertion delay | at most 3.5 ns | 6.255 ns extracted on `pt_credit_out[1]`, whose leaf ran 1,086 um from its buffer | `check-insertion` (run 14, open) |
| SRAM address and mask slew | 0.04 ns | 0.036 to 0.038 ns on all 149 driven pins, placement estimate | run 13 driver record |
| static IR drop | 3% per rail | 0.38% at 155.1 mW | signoff ir (run 14) |
| router violations | 0 | 256,967 from the router; 48,912 in the command's listing, 29,235 of them shorts | signoff routing (run 14, open) |
| DRC | 0 | 26,985 markers in 24 rules | signoff drc (run 14, open) |
| LVS | clean | 1,766 shorts, 8,490 wires at the SRAMs' inner met2 | signoff lvs (run 14, open) |
| antenna | 0 | 1,239 nets | signoff antenna (run 14, open) |
| pass-through stages | exactly two each way | two on all 133 bits | `check-passthrough` (run 14) |
| scan shift through every chain | pass | 17 chains, 7,483 flops, 123 lockup latches | `check-scan-shift` (run 14) |
| four-state outputs after reset | none unknown | none unknown | `fourstate` (run 14) |
| equivalence, synthesis against the final netlist | pass | pass | signoff equiv (run 14) |
| ECO cells added and moved | at most 150 and 300 | 100 added (4 registers, 8 diodes), 0 moved | `eco.rpt` (run 14) |
| ECO equivalence to the changed RTL | pass | pass | signoff equiv of `pcc_eco` (run 14) |

The figures of run 14 come from the flow of commit `30d4128` (the ECO
stage from `e24fc07`); runs/14-density-and-scan-order.rst lists them with
the tool's own lines. The tree stage of `ff6de33`, which rejoins stray
clock sinks such as `pt_credit_out[1]`, was taken through routing in run 15
and checked only by sign-off's parasitics, clocks and slack (see What is
open).

## RTL freeze

The RTL is final at commit `c8eba8f`. Its synthesized cell area is
465,886 um2 (512,788 um2 with scan replacement). The outline was set then,
at 46% of the column floorplan's placeable area and 1.6:1, and is now
fixed: core 2,467.44 x 1,542.24 um, die 2,477.56 x 1,553.12 um. Coverage
runs in CI from this commit on.

## Revisions

| revision | what it is | state |
|---|---|---|
| `pcc` | the base | SIGNOFF OPEN, open items in `signoff/pending`; `make handoff` writes all 13 views |
| `pcc_eco` | adds the ADAPT[15:12] threshold that skips a bin's weight update | SIGNOFF OPEN (23 checks pass, among them equivalence with the changed RTL, the frozen base and tree, parasitics and the bench) on run 14's database: 100 cells added, none moved, changed nets detail-routed; the base's open classes stand; `make handoff-eco` writes all 13 views |

## What is open

- Routing. The three-row floorplan still overflows in global routing
  after the tree (29,858 in run 14, 32,958 in run 13). Three other
  middle rows overflowed more: the plan's (36,260, run 13), W0 and W1
  centred (42,075) and FR-2's move of W1 (51,529, both run 14). Three detailed-routing iterations leave
  256,967 violations, and DRC, LVS and antennas follow from them.
- Timing. No repair runs after global routing while it overflows. The
  worst setup path lies inside the bin processor on nets that the
  unfinished route lengthened.
- `pt_credit_out[1]`. Its clk_dec leaf ran 1,086 um from its buffer, which
  gave every removal, pulse-width and clk_dec port-skew miss of run 14 and
  the insertion check's 6.255 ns. The tree stage now rejoins such sinks
  (`ff6de33`). The same flow taken to GDS afterwards (run 15, sign-off's
  parasitics, clocks and slack alone) cleared the removal and pulse-width
  misses and brought the clk_dec port skew to 0.795 ns and the worst clock
  slew to 789 ps, but clk_dec insertion still reads 3.898 to 5.460 ns on
  the unfinished route (3.5 ns allowed).
- Four mutants of the full draw (26 of 30 caught) and three of the control
  draw (17 of 20) survive (signoff mutants, run 14), within the limits.
- Run 13 reported one failing four-state run inside `make signoff-own`.
  The run-13 log that was kept shows the netlist passing; its only
  FOURSTATE FAIL line is the self-test's, which must fail, so that report
  was most likely the self-test's line misread. An earlier log may have
  been overwritten, so this is not proven. Run 14's `make signoff-own`
  passed it.
- One whole `make signoff` in one command was not run: run 14's parts ran
  by their own targets, on the database of a trial built by the same
  committed flow.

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
| `make handoff-selftest` | the hand-off's parasitics check on a SPEF without one loaded net, which it must reject |
| `make check-own`, `check-own-selftest` | scan shift simulation, utilization, clk_dec insertion, pass-through stages, and their bad inputs |
| `make fourstate`, `fourstate-selftest` | four-state Icarus simulation after reset, and its bad input |
| `make signoff` | all of the above from a clean checkout for both revisions: the base to GDS, the ECO layout, the hand-off views and their self-test, `signoff run --record` on `pcc` and `pcc_eco`, and the own checks on both |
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
