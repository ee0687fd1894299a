# Wantage-PCC: paired-carrier canceller

`pcc` removes our own carrier, returned by the satellite, from the received
composite ahead of the demodulator of the modem ASIC. It is a
frequency-domain adaptive filter of the overlap-save kind: 512-point
transforms in block floating point, 256 new samples a block, a Doppler
rotator and a fractional-delay ramp on the reference, a constrained gradient
and per-bin power normalization. The block is flat sky130hd at 82 MHz with
eight 512x32 SRAMs, and also carries the demodulator's 128-bit soft-decision
bus to the LDPC decoder on its own 96 MHz clock.

![routed layout, run 10](runs/pcc_routed.png)

The design is **not signed off**. The RTL is final for this release
(commit `c8eba8f`, see below). Run 10 is the first to reach detailed
routing, GDS and sign-off: the global router now sees met5 over the macros
and the clock gates are copied by region, but global routing still
overflows by 47,472 cells over the V and M columns, so the routed layout is
far from clean. Its sign-off ran as five `--only` runs for want of time and
failed in routing, antenna, DRC, LVS, slack, clocks and electrical
(run 10, `signoff/pending`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| block time at 2.1 Msample/s | at most 10,000 cycles | 8,997 cycles | bench `workload`, signoff bench (run 07) |
| output latency | at most 3,500 cycles | 12 cycles | bench `workload` (run 07) |
| bench runs | all pass | 12 of 12 | signoff bench (run 07) |
| coverage, lines and branches | 90% | 98.98% and 97.97% | signoff coverage (run 07) |
| mutants, full draw | 26 of 30 | 26 of 30 | signoff mutants (run 07) |
| mutants, control draw | 14 of 20 | 17 of 20 | signoff mutants (run 07) |
| cells after synthesis | estimate 38,000; locked 76,000 | 55,047 (465,938 um2) | run 07 |
| starting utilization | 46% of the placeable area | 46.10% | `check-utilization` (run 08) |
| core outline | 1.6:1 | 2,467.44 x 1,542.24 um (die 2,477.56 x 1,553.12) | run 07 |
| setup WNS after placement, ss 1.60 V 100 C | -0.6 ns clk_core, -0.5 ns clk_dec | -0.029 ns and +2.757 ns | run 07 |
| hold after placement, ff -40 C 1.95 V | 0 | +0.120 ns and +0.135 ns | run 07 |
| setup WNS after the tree, ss | 0 at sign-off | -0.467 ns (22 endpoints) and +1.055 ns | run 10 |
| hold after the tree, ff | 0 | +0.041 ns and +0.064 ns | run 10 |
| global routing overflow | none | 47,472 | run 10 (open) |
| setup WNS, extracted, func | 0 | -9.387 ns at ss, +0.795 ns at tt, +3.821 ns at ff | signoff slack (run 10, open) |
| hold WNS, extracted | 0 | -0.539 ns at ss, -0.446 ns at tt, -0.296 ns at ff | signoff slack (run 10, open) |
| setup WNS, extracted, shift | 0 | -2.136 ns at ss | signoff slack (run 10, open) |
| clk_dec insertion delay | at most 3.5 ns | 4.435 ns, extracted | `check-insertion` (run 10, open) |
| static IR drop | 3% per rail | 0.755% (13.6 mV), 161.2 mW | signoff ir (run 10) |
| router violations | 0 | 50,171 | signoff routing (run 10, open) |
| DRC | 0 | 47,663 in 25 of 28 rules | signoff drc (run 10, open) |
| LVS | clean | 1,291 shorts | signoff lvs (run 10, open) |
| antenna | 0 | 1,469 nets | signoff antenna (run 10, open) |
| pass-through stages | exactly two each way | two on all 133 bits | `check-passthrough` (run 10) |
| scan shift through every chain | pass | 17 chains, 7,483 flops | `check-scan-shift` (run 10) |
| four-state outputs after reset | none unknown | none unknown | `fourstate` (run 10) |
| signoff --early (constraints, taps) | pass | pass | CI, run 07 |
| equivalence, synthesis against the final netlist | pass | pass | signoff equiv (run 10) |

Figures before routing use placement parasitics, and sign-off figures
parasitics extracted from run 10's unfinished routing. Figures on SRAM
paths rest on the macro's typical-only timing view and are estimates. The
sign-off of run 10 is listed check by check in its record.

## RTL freeze

The RTL is final at commit `c8eba8f`. Its synthesized cell area is
465,938 um2 (55,047 cells with the eight SRAMs, ABC target 8.5 ns). At 46%
starting utilization and 1.6:1 the floorplan script gives a core of
2,467.44 x 1,542.24 um and a die of 2,477.56 x 1,553.12 um, 3,847,948 um2.
Coverage runs in CI from this commit on.

## What is open

- Routing. Global routing overflows by 47,472 cells, mostly over the V and
  M columns, and one pass of the detailed router leaves 50,171 violations
  (run 10). The strip widths that follow the units' cell area leave strips
  A and E narrow; with equal strips the same flow overflowed by 33,966
  and met timing better after the tree (-0.105 ns), so the next run goes
  back to them. Holding cells in their strips made routing far worse.
- Trials on run 10's databases (run 11) put the overflow over the macro
  columns, where only met5 crosses, and trace it to units split across a
  column, since the placer fills every strip to the same density. Keeping
  cells out of strip E but for its own, with routability-driven placement,
  cut the overflow of a placed database from 11,831 to 9,257; that is not
  yet in the flow, and nothing has been routed again.
- No repair runs after routing, and antenna diodes are not inserted: both
  took too long against the congested global routes (run 10).
- The clock gate copies shared their gate's enable net unbuffered (833 fF),
  which gave the worst setup and slew misses. The tree stage now repairs
  those nets and puts a clkbuf_16 beside each clock pin (run 11 trials:
  clk_dec latency 0.95 to 2.78 ns with placement parasitics, against 1.00
  to 3.12 ns), but no full build has run with it yet.
- clk_dec insertion delay is 4.435 ns against 3.5 ns with extraction (run 10).
- The hand-off views stopped at the fast corner's SPEF on this routing.
- The sign-off ran as five `--only` runs, not as one `make signoff`, so
  there is no single verdict and no `runs/signoff.csv`.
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
| `make signoff` | all of the above from a clean checkout, `signoff run` in both modes at every corner, and the own checks |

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
