# Wantage-PCC: paired-carrier canceller

`pcc` removes our own carrier, returned by the satellite, from the received
composite ahead of the demodulator of the modem ASIC. It is a
frequency-domain adaptive filter of the overlap-save kind: 512-point
transforms in block floating point, 256 new samples a block, a Doppler
rotator and a fractional-delay ramp on the reference, a constrained gradient
and per-bin power normalization. The block is flat sky130hd at 82 MHz with
eight 512x32 SRAMs, and also carries the demodulator's 128-bit soft-decision
bus to the LDPC decoder on its own 96 MHz clock.

![placement of run 12, with the cells that global routing left overflowing in red](runs/pcc_congestion_run12.png)

The design is **not signed off**. The RTL is final for this release
(commit `c8eba8f`, see below). Run 12 is the first full pass: a clean build
of the flow to GDS and one `make signoff`, whose figures stand in
`runs/signoff.csv`. With `signoff/pending` brought up to it, the verdict
is SIGNOFF OPEN. Every check of the function, the netlist, placement, the
power grid and IR drop passes, and routing, antennas, DRC, LVS,
parasitics, slack, clocks and electrical are open, because global routing after the tree still overflows by 58,562 cells
at the south end of strip D and over the columns beside it (run 12,
`signoff/pending`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| block time at 2.1 Msample/s | at most 10,000 cycles | 8,997 cycles | signoff bench (run 12) |
| output latency | at most 3,500 cycles | 12 cycles | signoff bench (run 12) |
| bench runs | all pass | 16 of 16 items | signoff bench (run 12) |
| coverage, lines and branches | 90% | 98.99% and 97.97% | signoff coverage (run 12) |
| mutants, full draw | 26 of 30 | 26 of 30 | signoff mutants (run 12) |
| mutants, control draw | 14 of 20 | 17 of 20 | signoff mutants (run 12) |
| cells after synthesis | estimate 38,000; locked 76,000 | 55,592 | signoff size (run 12) |
| starting utilization | 46% of the placeable area | 46.10% | `check-floorplan` (run 12) |
| core outline | 1.6:1 | 2,467.44 x 1,542.24 um (die 2,477.56 x 1,553.12) | run 07 |
| setup WNS after the tree, ss, placement parasitics | 0 at sign-off | -0.844 ns (49 endpoints) and +1.364 ns | run 12 |
| hold after the tree, ff, placement parasitics | 0 | +0.046 ns and +0.051 ns | run 12 |
| global routing overflow | none | 58,562 | run 12 (open) |
| setup WNS, extracted, func | 0 | -64.101 ns at ss, -50.529 ns at tt, -16.559 ns at ff | signoff slack (run 12, open) |
| hold WNS, extracted | 0 | -4.323 ns at ss, -2.783 ns at tt, -1.660 ns at ff | signoff slack (run 12, open) |
| setup WNS, extracted, shift | 0 | -26.301 ns at ss | signoff slack (run 12, open) |
| clk_dec insertion delay | at most 3.5 ns | 3.229 ns, extracted | `check-insertion` (run 12) |
| static IR drop | 3% per rail | 0.779% VDD, 0.835% VSS (15 mV), at 161.5 mW | signoff ir (run 12) |
| router violations | 0 | 47,842 in 23 rules, 177,334 shorts | signoff routing (run 12, open) |
| DRC | 0 | 71,080 in 26 rules | signoff drc (run 12, open) |
| LVS | clean | 1,176 shorts | signoff lvs (run 12, open) |
| antenna | 0 | 1,604 nets | signoff antenna (run 12, open) |
| pass-through stages | exactly two each way | two on all 133 bits | `check-passthrough` (run 12) |
| scan shift through every chain | pass | 17 chains, 7,483 flops, 123 lockup latches | `check-scan-shift` (run 12) |
| four-state outputs after reset | none unknown | none unknown in 4,000 clk_core and 4,693 clk_dec samples | `fourstate` (run 12) |
| signoff --early (constraints, taps) | pass | pass | CI, run 12 |
| equivalence, synthesis against the final netlist | pass | pass | signoff equiv (run 12) |

Figures before routing use placement parasitics, and sign-off figures
parasitics extracted from run 12's unfinished routing. Figures on SRAM
paths rest on the macro's typical-only timing view and are estimates. The
sign-off of run 12 is listed check by check in its record.

## RTL freeze

The RTL is final at commit `c8eba8f`. Its synthesized cell area is
465,938 um2 (55,047 cells with the eight SRAMs, ABC target 8.5 ns). At 46%
starting utilization and 1.6:1 the floorplan script gives a core of
2,467.44 x 1,542.24 um and a die of 2,477.56 x 1,553.12 um, 3,847,948 um2.
Coverage runs in CI from this commit on.

## What is open

- Routing. Global routing of the tree's database overflows by 58,562
  cells, and one repair pass of the detailed router leaves 777,669
  violations (run 12). The overflow gathers at the south end of strip D
  and over W1 and M1 beside it. The same placement overflowed by only
  9,257 before repair and 10,114 before the tree, so trials must be judged
  after the tree, not on the placed database as in run 11. Judged so, the
  strip E keep-out costs overflow (50,077 without it, run 12 trials).
- Every timing, clock and electrical miss of run 12 runs through nets that
  the congested router lengthened (up to 1.7 pF). No repair runs after the
  tree.
- Antenna diodes are not inserted: one check on the global routes took 40
  minutes on four threads (run 12).
- The hand-off views stop at the slow corner's SPEF, which leaves 385
  drivers without parasitics on this routing.
- Four mutants of the full draw survive (26 of 30 caught, as needed). None
  can be seen at a pin: an engine write after an abort is rewritten before
  any read, subtractor peaks below 12 all give shift 0, the negative
  saturation of Y needs a product the transform bounds out, and R is read
  before its first write only while P is at full scale, where G is zero.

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
| `make handoff` | abstract, netlists, pin list, Liberty and SPEF per corner, SDC per mode |
| `make check-own`, `check-own-selftest` | scan shift simulation, utilization, clk_dec insertion, pass-through stages, and their bad inputs |
| `make fourstate`, `fourstate-selftest` | four-state Icarus simulation after reset, and its bad input |
| `make signoff` | all of the above from a clean checkout, `signoff run --record` in both modes at every corner, and the own checks |
| `make flow-picture` | the placement picture; `PICTURE_CONGESTION=build/flow/route_congestion.rpt` marks the overflow |

`build/` holds every output and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pcc` |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by `model/make_cases.py`, and the bad inputs of the own checks |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | table generators, the floorplan check and the own checks |
| `mk/` | make rules of the own checks, the four-state simulation and the hand-off views |
| `signoff/` | signoff configuration, locked limits and the list of open items |
| `doc/` | specification, interface, floorplan and budgets, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
