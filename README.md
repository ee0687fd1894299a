# Wantage-PCC: paired-carrier canceller

`pcc` removes our own carrier, returned by the satellite, from the received
composite ahead of the demodulator of the modem ASIC. It is a
frequency-domain adaptive filter of the overlap-save kind: 512-point
transforms in block floating point, 256 new samples a block, a Doppler
rotator and a fractional-delay ramp on the reference, a constrained gradient
and per-bin power normalization. The block is flat sky130hd at 82 MHz with
eight 512x32 SRAMs, and also carries the demodulator's 128-bit soft-decision
bus to the LDPC decoder on its own 96 MHz clock.

![routed layout of run 24: met1 blue, met2 red, met3 green, met4 ochre, met5 violet](runs/pcc_routed_run24.png)

The design is **not signed off**, in either revision. Since commit
`9eddc03` the floorplan opens all three channel rows under the south
macros (the blockage cut the third before), and since `323152e` the shift
mode times `scan_en` (it was held at 1). Both change what sign-off sees,
so run 26 rebuilds the block from synthesis with them; it had not reached
sign-off when this landed (see What is open), and the figures below are
run 24's, from the flow before them. The RTL is final for
this release (commit `c8eba8f`). The eight SRAMs stand in three unrotated
rows inside the fixed outline (run 13), with W1 150 um short of the middle
row's east end since run 17 and the main met4 straps every 80 um since
run 19. Since run 20 the flow repairs timing against the global routes and
then routes every net globally once more, since run 21 global routing
holds back 0.20 of met2's tracks instead of 0.35, and since run 22 a route
ECO stage repairs setup and hold on the extracted detailed routes and
routes the changed nets again. Since run 23 that stage works on the
sign-off command's own parasitics, moves detoured repeaters back onto the
line between driver and loads, and holds detoured nets, clock nets among
them, to the box of their pins. Since run 24 a second round of that
stage repairs the first round's routes on their own parasitics, which
closes hold at every corner. Run 25 tried met1 at the platform's 0.2
adjustment: the second global route overflowed by 407 cells instead of
2,373, but the detailed router left 20,748 violations instead of 16,324,
so the change was taken back (run 25's record). Run 24 took the block to GDS and through
the sign-off command, the own checks, the hand-off and the ECO. The command's
verdict for `pcc` is SIGNOFF OPEN with `signoff/pending` brought up to it:
every check of the function, the netlist, placement, the power grid, IR
drop and parasitics passes, every own check passes, and routing,
antennas, DRC, LVS, slack (setup at ss), clocks and
electrical stay open, because global routing still overflows by 2,373
cells and the detailed routes keep 17,855 violations (run 24). The ECO revision
`pcc_eco` is laid out on the base's routed database with its changed nets
detail-routed, so it inherits every open item of that base (see
Revisions).

## Targets and results

Figures before routing use placement parasitics, and sign-off figures
parasitics extracted from the unfinished routing of the run named. Figures on SRAM
paths rest on the macro's typical-only timing view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| block time at 2.1 Msample/s | at most 10,000 cycles | 8,997 cycles | signoff bench (run 24) |
| output latency | at most 3,500 cycles | 12 cycles | signoff bench (run 24) |
| bench runs | all pass | 16 of 16 items | signoff bench (run 24) |
| coverage, lines and branches | 90% | 98.99% and 97.97% | signoff coverage (run 24) |
| mutants, full and control draws | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | signoff mutants (run 24) |
| die area | at most 3,847,948 um2 | 2,477.56 x 1,553.12 um, 3,847,948 um2 | signoff goals (run 24) |
| utilization at freeze | 46% of the first floorplan's placeable area | 46.10% (standard cells after scan replacement over the column floorplan's core less its column keep-outs) | run 12 |
| utilization of the row floorplan | reported beside the freeze figure | 35.78% (the same cells over the rows left after the macro halos, 1,433,352 um2) | `check-utilization` (run 24) |
| global routing overflow after the tree | none | 2,097 after the first route, 2,373 after the second full route; run 26 (three channel rows open): 3,307 and 1,525 | runs 21 to 24, run 26's stage logs (open) |
| channel rows open to placement under the south row | three (`channel_rows`) | 3 of 3 under V0, V1 and W2; 2 of 3 before commit `9eddc03` | `check-floorplan` (run 26) |
| setup WNS, extracted, func | 0 | -1.352 ns at ss (55 of 16,142 endpoints, TNS -15.1 ns); tt +1.965 ns, ff +3.345 ns; run 23: -1.314 ns (153, TNS -56.1 ns) | signoff slack (run 24, open) |
| hold WNS, extracted, func and shift | 0 | +0.178 ns at ss, +0.084 ns at tt, +0.048 ns at ff; run 23: -0.165, -0.210, -0.147 ns | signoff slack (run 24) |
| `scan_en` paths, shift | setup and hold at every corner | not yet signed off; trial on run 26's detailed routes before the route ECO, on the command's SPEF: hold +0.37, +0.14 and +0.06 ns at ss, tt and ff to `clk_core` registers, at least +2.56 ns to `clk_dec` registers, setup at least +16.96 ns | run 26's record (trial) |
| setup and recovery, shift, from `rst_core_n` | 0 | setup -0.213 ns (3 endpoints), recovery passes at ss; run 23: -0.224 ns (3) | signoff slack (run 24, open) |
| port skew | 0.5 ns | clk_core 0.943 ns at ss and 0.538 ns at tt, passes at ff; clk_dec passes at every corner; run 23: 0.941 and 0.536 ns | signoff clocks (run 24, open) |
| clk_dec insertion delay | at most 3.5 ns | 2.942 ns extracted on the unfinished route, as in run 23 | `check-insertion` (run 24) |
| SRAM address and mask slew | 0.04 ns | no pin listed over 0.04 ns at ss, tt or ff | signoff electrical (run 24) |
| static IR drop | 3% per rail | 0.68% VDD, 0.66% VSS | signoff ir (run 24) |
| router violations | 0 | 17,855 in the command's listing, 14,305 of them shorts (4,083 on met5); run 23: 17,894 | signoff routing (run 24, open) |
| DRC | 0 | 3,172 markers in 17 rules; run 23: 3,252 | signoff drc (run 24, open) |
| LVS | clean | 185 shorts, 697 wires at the SRAMs' inner met2; run 23: 177 and 705 | signoff lvs (run 24, open) |
| antenna | 0 | 1,179 nets; run 23: 1,183 | signoff antenna (run 24, open) |
| pass-through stages | exactly two each way | two on all 133 bits | `check-passthrough` (run 24) |
| scan shift through every chain | pass | 17 chains, 7,483 flops, 123 lockup latches | `check-scan-shift` (run 24) |
| four-state outputs after reset | none unknown | none unknown | `fourstate` (run 24) |
| equivalence, synthesis against the final netlist | pass | pass | signoff equiv (run 24) |
| ECO cells added and moved | at most 150 and 300 | 81 added by the stage (4 registers, 3 diodes, 1 hold delay cell; 78 by the command's count), 0 moved | `eco.rpt`, signoff goals of `pcc_eco` (run 24 base, second ECO script) |
| ECO equivalence to the changed RTL | pass | pass | signoff equiv of `pcc_eco` (run 24 base, second ECO script) |

The figures of run 24 come from the flow of commit `4eba8fb` and the
sign-off configuration of `1c503fc`. The records of runs 22 to 24 in `runs/` list
them with the tool's own lines and the trials made beside them, and the
ECO note has the ECO's. The ECO figures marked "second ECO script" come
from the ECO stage of commit `11b86ef` on run 24's base. Run 25 (met1's
routing adjustment and the port registers' clocks) stopped after detailed
routing and was taken back; its record gives its figures.

## RTL freeze

The RTL is final at commit `c8eba8f`. Its synthesized cell area is
465,886 um2 (512,788 um2 with scan replacement). The outline was set then,
at 46% of the column floorplan's placeable area and 1.6:1, and is now
fixed: core 2,467.44 x 1,542.24 um, die 2,477.56 x 1,553.12 um. Coverage
runs in CI from this commit on.

## Revisions

| revision | what it is | state |
|---|---|---|
| `pcc` | the base | SIGNOFF OPEN on run 24, open items in `signoff/pending`; every own check passes; `make handoff` wrote all 13 views from run 24's database |
| `pcc_eco` | adds the ADAPT[15:12] threshold that skips a bin's weight update | SIGNOFF OPEN (23 checks pass, among them equivalence with the changed RTL, the frozen base and tree, parasitics, the bench and the goals) on run 24's database with the ECO stage of commit `11b86ef`: 81 cells added by the stage (4 registers, 3 antenna diodes, 1 hold delay cell; 78 by the command's count), no base cell moved, 4 base gates resized, changed nets detail-routed; hold passes at every corner in both modes; setup at ss misses by 1.354 ns on the base's own worst path; shift setup misses by 0.356 ns from `rst_core_n` to the new registers' D pins. The own checks (all pass), the 13 hand-off views in `build/handoff/pcc_eco` and the `pcc_eco` rows of `runs/signoff.csv` are still those of the first ECO script on run 24's base (98 cells added, hold -0.024 ns at ff, shift -0.623 ns): the second script's database was not kept (see the ECO note) |

## What is open

- Sign-off of run 26. The floorplan's third channel row and the shift
  mode's timing of `scan_en` need both revisions laid out and signed off
  again: run 26 (the base from synthesis), then the ECO on its final
  database, `make signoff-run`, `signoff-run-eco`, the own checks and both
  hand-offs. Run 26 was in its first route ECO round when this landed (run
  26's record), so no figure of the tables comes from the committed
  floorplan or the committed shift SDC yet, and the hand-off views and the
  `pcc_eco` results stand to be made again. With `scan_en` free the shift
  mode also times the capture paths at the shift clocks (24,087 endpoints
  against 16,167), and on run 26's detailed routes its worst hold paths
  were the functional mode's; before the route ECO it also missed recovery
  from `rst_core_n` by 1.326 ns at ss (441 endpoints), which passed at ss
  after run 24's route ECO rounds.
- Routing. The three-row floorplan still overflows in global routing:
  2,097 cells after the first route and 2,373 after the second full route
  (runs 21 to 24). Six detailed-routing iterations leave 16,324
  violations. After the two route ECO rounds, which hold the nets that
  they route again, and detoured clock nets, to the box of their pins,
  the command's listing is 17,855 (run 24; 13,384 in run 22 without the
  held nets). 4,353 of them lie in the 250 um square where the north
  street meets the corridor, among engine 1's buffer registers, which
  fill 65% to 84% of the rows there; others lie over V0 along the south
  street's west end, where west-edge inputs run down the 60 um strip
  beside V0 to the write registers in the south channel. More router
  passes do not lower it (run 24's record). DRC, LVS and antennas follow
  from them. Moving W1 further west, or holding the
  corridor at 30% density, placed the units afresh and overflowed more
  (run 19's trials); a lower density held over the north-east square
  alone is the next placement trial (run 24's record). Most of the
  overflow is the streets' shortage of horizontal tracks, spilled over the
  macros on met5; met1 at the platform's 0.2 adjustment took the second
  route's overflow from 2,373 to 407 cells but moved the detailed router's
  violations onto met1 (20,748 against 16,324, run 25's record), so an
  adjustment between the two is the next routing trial.
- Timing. Setup at ss misses by 1.352 ns on 55 endpoints, TNS -15.1 ns
  (run 24; run 23: 1.314 ns on 153, TNS -56.1 ns), worst from the input
  `ref_valid` to `ref_ready`, whose logic cone stands 2,200 um from the
  input at the south-east corner and whose capture clock arrives 1.02 ns
  before the arrival that the input delay counts from; next engine 1's
  far-read bits to the bin processor's row registers (-0.797 ns). Hold
  passes at every corner since the second route ECO round (run 24).
  Shift mode misses setup by 0.213 ns on 3 endpoints from `rst_core_n`;
  recovery passes. The port registers' early clock is larger after
  routing than the tree stage sees (run 25's record), so its fix belongs
  in the route ECO stage.
- ECO timing. With the second ECO script on run 24's base, hold passes at
  every corner (the first script missed by 0.024 ns at ff through two of
  the patch's gates), and setup at ss misses by 1.354 ns on the base's own
  worst path. The new adapt registers miss shift setup from `rst_core_n`
  by 0.356 ns (first script: 0.623 ns): the reset reaches the ADAPT gate's
  enable at 3.28 ns, and the enable's buffering and each register's
  `mux2` take 1.44 ns of the 1.03 ns left. Two variants (an `a22o` in
  place of the `mux2`, registers beside the parser) gave -0.375 and
  -0.335 ns (the ECO note).
- Clocks. Port skew on clk_core is 0.943 ns at ss and 0.538 ns at tt (run
  24), and 58 clock pins exceed the 150 ps slew at tt; clk_dec meets 0.5
  ns at every corner and its insertion (2.942 ns) passes.
- Four mutants of the full draw (26 of 30 caught) and three of the control
  draw (17 of 20) survive (signoff mutants, run 24), within the limits.
- One whole `make signoff` in one command was not run: run 24's second
  route ECO round and the stages after it, sign-off, hand-off and ECO ran
  by their own targets, on run 23's first round and run 22's detailed
  routes.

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
| `make flow-route-repair` | slew, setup and hold repair against the global routes |
| `make flow-reroute` | a second full global route of every net, in a process of its own |
| `make flow-droute` | detailed routing and a fresh antenna check |
| `make flow-route-eco` | sign-off's parasitics of the detailed routes (`signoff run --only parasitics`), repeaters moved back onto the line between driver and loads, long-wire buffers, setup repair by sizing and hold repair at ss, tt and ff, legalization of the changed cells alone, and detailed routing of their nets, with detoured nets held to the box of their pins |
| `make flow-route-eco2` | the same round again on sign-off's parasitics of the first round's routes, which the finish stage loads |
| `make flow-final` | fill, final database and GDS after the above |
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
