# Wantage-PCC: paired-carrier canceller

`pcc` removes our own carrier, returned by the satellite, from the received
composite ahead of the demodulator of the modem ASIC. It is a
frequency-domain adaptive filter of the overlap-save kind: 512-point
transforms in block floating point, 256 new samples a block, a Doppler
rotator and a fractional-delay ramp on the reference, a constrained gradient
and per-bin power normalization. The block is flat sky130hd at 82 MHz with
eight 512x32 SRAMs, and also carries the demodulator's 128-bit soft-decision
bus to the LDPC decoder on its own 96 MHz clock.

![placed layout](runs/pcc_placed.png)

The design is **not signed off**: it is placed, not routed, and setup
timing at placement is still 3.4 ns short on one input path.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| block time at 2.1 Msample/s | at most 10,000 cycles | 8,997 cycles | bench `workload`, signoff bench (run 02) |
| output latency | at most 3,500 cycles | 12 cycles | bench `workload` (run 02) |
| bench runs | all pass | 11 of 11 | signoff bench (run 02) |
| mutants, full draw | 26 of 30 | 25 of 30 (open) | signoff mutants (run 05) |
| mutants, control draw | 14 of 20 | 17 of 20 | signoff mutants (run 02) |
| cells after synthesis | estimate 38,000; locked 76,000 | 55,047 | run 05 (53,909 in run 01) |
| starting utilization | 46% of the placeable area | 45.9% | run 02 |
| core outline | 1.6:1 | 2,428.3 x 1,517.8 um (die 2,438.5 x 1,528.6) | run 02 |
| setup WNS, clk_core, placed, ss 1.60 V 100 C | -0.6 ns at placement, 0 at sign-off | -3.434 ns, 15 endpoints (open) | run 04 |
| setup WNS, clk_core, synthesized netlist, ideal clocks, no wires | positive | -0.89 ns, 15 endpoints (open) | run 05 |
| setup WNS, clk_dec, placed, ss | -0.5 ns at placement | +3.096 ns | run 04 |
| hold, placed, ff -40 C 1.95 V | 0 | +0.117 ns | run 04 |
| signoff --early (constraints, taps) | pass | pass | run 02 |
| clk_dec insertion delay | at most 3.5 ns | not measured: no clock tree yet | |
| IR drop | 3% per rail | not measured: not routed | |
| DRC, LVS, antennas | clean | not run: not routed | |

Placed figures use ideal clocks and placement parasitics. Figures on SRAM
paths rest on the macro's typical-only timing view and are estimates.

## What is open

- Setup at clk_core misses by 3.4 ns after placement (run 04). Ten of the
  fifteen failing endpoints come from `ref_valid`, which enters deep pacing
  logic without a register at the pin; the other four miss by under 70 ps.
  The wide additions that failed in run 02 were split over stages (run 03),
  and the rest of the long paths in run 05, which has not been placed yet.
- Five mutants of the full draw survive (25 of 30, 26 needed). Four change
  nothing that reaches a pin (run 02); one in a carry-select adder of the
  power update needs a new case (run 05, `signoff/pending`).
- Clock trees, routing, extraction, GDS, hand-off views and every sign-off
  check after placement have not been run. Coverage, the scan shift
  simulation and the four-state simulation scripts are not written yet.

## Using it

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy and pytest, and the sky130A PDK under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model tests, signoff's lock, design, bench and mutant checks, and the flow through global placement with its checks |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make function` | signoff's function checks alone |
| `make place` | synthesis, floorplan, scan, taps, power grid and global placement, then `signoff run --early` and the floorplan check |
| `make flow-detail` | timing repair at the slow and fast corners and detailed placement |

`build/` holds every output and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pcc` |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | table generators and the floorplan check |
| `signoff/` | signoff configuration, locked limits and the list of open items |
| `doc/` | specification, interface, floorplan and budgets, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
