# Wantage-PCC: paired-carrier canceller

`pcc` removes our own carrier, returned by the satellite, from the received
composite ahead of the demodulator of the modem ASIC. It is a
frequency-domain adaptive filter of the overlap-save kind: 512-point
transforms in block floating point, 256 new samples a block, a Doppler
rotator and a fractional-delay ramp on the reference, a constrained gradient
and per-bin power normalization. The block is flat sky130hd at 82 MHz with
eight 512x32 SRAMs, and also carries the demodulator's 128-bit soft-decision
bus to the LDPC decoder on its own 96 MHz clock.

![routed layout of run 30: met1 blue, met2 red, met3 green, met4 ochre, met5 violet](runs/pcc_routed_run30.png)

The design is **not signed off**, in either revision. The RTL is final for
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
stage repairs the first round's routes on their own parasitics. Run 25
tried met1 at the platform's 0.2 adjustment: the second global route
overflowed by 407 cells instead of 2,373, but the detailed router left
20,748 violations instead of 16,324, so the change was taken back (run
25's record). Since commit `9eddc03` the floorplan opens all three
channel rows under the south macros (the blockage cut the third before),
and since `323152e` the shift mode times `scan_en` as an input (it was
held at 1). Run 26 rebuilt the block from synthesis with both. Since
commit `533249f` a last stage, `route_final`, decides hold on the sign-off
command's own extraction of the routes that the flow hands on, in rounds
of extraction, repair and routing until an extraction shows no miss; run
27 is run 26 with that stage, taken to GDS and through the sign-off
command, the own checks and the hand-off. Since commit `6f51f72` the route
ECO rounds bring the port registers' clock towards clk_core's mean arrival
and give a port register that captures a failing setup path clock buffers
of its own (`flow/port_clocks.tcl`), buffer a failing path's driver whose
slew passes 1.0 ns, and map timing pins to database objects by object; run
28 is run 26's placement and tree through those rounds, `route_final`,
GDS and the sign-off command (setup at ss -1.205 ns). Run 29 rebuilt
the flow of commit `e6db1f8` from synthesis into an empty build folder and
stopped after detailed routing; beside it the project gained three checks
(run 29's record): the bench on the RTL from all-ones and random starts,
antenna gate areas on every input of the flow's LEFs, and the kit's
back-end DRC rules over each SRAM with the macro's own layout, which the
sign-off command's drc does not see. Since commit `7dbc477` the route
ECO rounds' port register step works on the 135 port registers that
sign-off counts (the scan chains' ports among them), and since commits
`0b7c501` to `48257cf` the ECO stage reads no timer path object after
the next path search and routes its changed nets with every other net
held; run 30 takes run 29's detailed routes through those rounds, to
GDS, the sign-off command, the own checks and the hand-off of both
revisions (run 30's record). The command's verdict for `pcc`
is SIGNOFF OPEN with `signoff/pending` brought up to it: every check of
the function, the netlist, placement, the power grid, IR drop and
parasitics passes, hold passes at every corner in both modes, and
routing, antennas, DRC, LVS, slack (setup at ss), clocks and electrical
stay open, because global routing still overflows by 1,525 cells and the
detailed routes keep 15,995 violations (run 30). Of the own checks, scan
shift, utilization, clk_dec insertion, the pass-through stages and the
four-state outputs pass on run 30's databases. The DRC over the SRAMs
(`make check-macro-drc`), one of the own checks of both revisions since
commit `a6aaabb`, fails on run 30's final GDS (824 markers in 8 of 8
clips): the router's own reports list the same shapes as shorts with
the SRAMs, from nets that the global router sends across a macro. So
`make signoff-own` and `make signoff-own-eco` fail.
Every `scan_en` path meets setup and hold at every corner in shift. The ECO revision `pcc_eco` is laid out on the base's
routed database with its changed nets detail-routed, so it inherits every
open item of that base (see Revisions).

## Targets and results

Figures before routing use placement parasitics, and sign-off figures
parasitics extracted from the unfinished routing of the run named. Figures on SRAM
paths rest on the macro's typical-only timing view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| block time at 2.1 Msample/s | at most 10,000 cycles | 8,997 cycles | signoff bench (run 30) |
| output latency | at most 3,500 cycles | 12 cycles | signoff bench (run 30) |
| bench runs | all pass | 16 of 16 items | signoff bench (run 30) |
| coverage, lines and branches | 90% | 98.99% and 97.97% | signoff coverage (run 30) |
| mutants, full and control draws | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | signoff mutants (run 30) |
| die area | at most 3,847,948 um2 | 2,477.56 x 1,553.12 um, 3,847,948 um2 | signoff goals (run 30) |
| utilization at freeze | 46% of the first floorplan's placeable area | 46.10% (standard cells after scan replacement over the column floorplan's core less its column keep-outs) | run 12 |
| utilization of the row floorplan | reported beside the freeze figure | 35.78% (the same cells over the rows left after the macro halos, 1,433,352 um2) | `check-utilization` (run 30) |
| global routing overflow after the tree | none | 3,307 after the first route, 1,525 after the second full route, 924 of the congestion report's 1,397 cells over the macros; run 24 (two channel rows open): 2,097 and 2,373 | run 29's stage logs, kept by run 30 (open) |
| channel rows open to placement under the south row | three (`channel_rows`, held to 3 by the check since commit `a7eec9d`) | 3 of 3 under V0, V1 and W2; 2 of 3 before commit `9eddc03` | `check-floorplan` (run 26's placement) |
| setup WNS, extracted, func | 0 | -1.270 ns at ss (63 of 16,169 endpoints); tt +2.079 ns, ff +3.501 ns; run 28: -1.205 ns; run 24: -1.352 ns | signoff slack (run 30, open) |
| hold WNS, extracted, func and shift | 0 | +0.110 ns at ss, +0.055 ns at tt, +0.050 ns at ff in both modes | signoff slack (run 30) |
| `scan_en` paths, shift | setup and hold at every corner | pass: shift setup and hold pass at every corner (run 30); own STA on run 26's SPEF: hold +0.68, +0.41 and +0.28 ns at ss, tt and ff to `clk_core` registers, at least +2.76 ns to `clk_dec` registers, setup at least +17.64 ns | signoff slack (run 30); run 26's record (own STA) |
| setup and recovery, shift, from `rst_core_n` | 0 | setup +0.120 ns at ss, recovery +0.015 ns at ss | signoff slack (run 30) |
| port skew | 0.5 ns (1.5 ns in shift) | clk_core 0.701 ns at ss (9 of 135 port registers over), 0.370 ns at tt, 0.257 ns at ff (run 28: 1.068 and 0.582 ns); in shift 1.452 ns at ss; clk_dec passes at every corner | signoff clocks (run 30, open) |
| clk_dec insertion delay | at most 3.5 ns | 2.896 ns extracted on the unfinished route; run 24: 2.942 ns | `check-insertion` (run 30) |
| SRAM address and mask slew | 0.04 ns | no pin listed over 0.04 ns at ss, tt or ff | signoff electrical (run 30) |
| static IR drop | 3% per rail | 0.68% VDD, 0.64% VSS | signoff ir (run 30) |
| router violations | 0 | 15,995 in the command's listing (run 28: 15,364; run 27: 14,693) | signoff routing (run 30, open) |
| DRC | 0 | 2,650 markers; run 28: 2,678; run 27: 2,525 | signoff drc (run 30, open) |
| LVS | clean | 175 shorts, 580 wires at the SRAMs' inner met2; run 28: 170 and 592 | signoff lvs (run 30, open) |
| antenna | 0 | 1,269 nets; run 28: 1,271 | signoff antenna (run 30, open) |
| pass-through stages | exactly two each way | two on all 133 bits | `check-passthrough` (run 30) |
| scan shift through every chain | pass | 17 chains, 7,483 flops, 123 lockup latches | `check-scan-shift` (run 30) |
| four-state outputs after reset | none unknown | none unknown | `fourstate` (run 30) |
| equivalence, synthesis against the final netlist | pass | pass | signoff equiv (run 30) |
| ECO cells added and moved | at most 150 and 300 | 116 added by the stage (4 registers, 31 diodes, 6 hold delay cells; 85 by the command's count), 31 moved | `eco.rpt`, signoff goals of `pcc_eco` (run 30 base) |
| ECO equivalence to the changed RTL | pass | pass | signoff equiv of `pcc_eco` (run 30 base) |

Figures marked run 30 come from run 29's stages of commit `e6db1f8`
(synthesis to detailed routing), then both route ECO rounds, `route_final`,
finish and GDS with the flow of commit `7dbc477`, and from the sign-off
configuration, own checks and hand-off of commit `c4d5908`; the `scan_en`
row's own STA is run 26's. The records in `runs/` list each run's figures
with the tool's own lines and the trials made beside it, and the ECO note
has the ECO's. Run 25 (met1's routing adjustment and the port registers'
clocks) stopped after detailed routing and was taken back; its record
gives its figures.

## RTL freeze

The RTL is final at commit `c8eba8f`. Its synthesized cell area is
465,886 um2 (512,788 um2 with scan replacement). The outline was set then,
at 46% of the column floorplan's placeable area and 1.6:1, and is now
fixed: core 2,467.44 x 1,542.24 um, die 2,477.56 x 1,553.12 um. Coverage
runs in CI from this commit on.

## Revisions

| revision | what it is | state |
|---|---|---|
| `pcc` | the base | SIGNOFF OPEN on run 30 (22 checks pass), open items in `signoff/pending`; `make handoff` wrote all 13 views from run 30's database (own checks: see above) |
| `pcc_eco` | adds the ADAPT[15:12] threshold that skips a bin's weight update | SIGNOFF OPEN on run 30's base with the ECO stage of commit `aac4c3b` (23 checks pass, among them equivalence with the changed RTL, the frozen base and tree, parasitics, the bench, gate-level simulation, mutants and the goals): 116 cells added by the stage (4 registers, 6 hold delay cells, 31 antenna diodes; 85 by the command's count), 31 base cells moved, 338 nets routed again by held-net router runs; hold passes at every corner in both modes; setup at ss -1.277 ns; shift setup misses by 0.589 ns and shift recovery by 0.030 ns from `rst_core_n`; `make handoff-eco` wrote all 13 views (own checks: see above) |

## What is open

- Run 30 (`runs/30-port-registers-held-eco.rst`), `pcc`: setup at ss
  misses by 1.270 ns on 63 of 16,169 endpoints (run 28: 1.205 ns; run
  24: 1.352 ns). The route ECO rounds' port register step, on sign-off's
  135 port registers since commit `7dbc477`, took clk_core's port skew
  at tt within 0.5 ns and at ss from 1.068 to 0.701 ns; nine port
  registers stay over at ss, the worst now late
  (`u_sram_m1.p0_data_pin[28]`, 0.701 ns after the mean). Router
  violations 15,995 and DRC markers 2,650 stay past run 27's 14,693 and
  2,525.
- `pcc_eco` on run 30's base (stage of commit `aac4c3b`; the run
  record gives the two passes before it). Hold passes at every corner
  in both modes, setup at ss is the base's path at -1.277 ns (run
  24's base: -1.354 ns), and no antenna net is new. Still missed:
  shift setup from `rst_core_n` to the new adapt registers by 0.589 ns
  (run 24's base: 0.356 ns), through the ADAPT gate's enable, its
  buffer and repeater and each register's `mux2`; shift recovery from
  `rst_core_n` by 0.030 ns on 6 endpoints, which the base meets with
  0.015 ns to spare, since the four new registers join the reset net
  net3127 (142 fF on the base, 165 fF); 24 pins over the slew or
  capacitance limit at ss that the base lacks, at base gates whose new
  loads the strongest drive of their function does not carry; and LVS
  shorts 215 against the base's 175: the held-net router leaves shorts
  between changed and held nets where the base's routing is congested
  (1,245 short markers that name a changed net). Routing 16,001 and
  DRC 2,774 against the base's 15,995 and 2,650.
- Routing. The three-row floorplan still overflows in global routing:
  3,307 cells after the first route and 1,525 after the second full route
  (run 29's stages, as run 26's); 924 of the 1,397 cells in the second
  route's congestion report lie over the macros' outlines, most of them
  north-south, where met4 is obstructed and met5 runs east-west between
  the straps. The detailed router then runs those nets through the
  SRAMs' obstruction (1,414 markers on 120 nets after detailed routing,
  2,295 on 136 after `route_final`, run 30's record), and those are the
  via and metal faults that the DRC over the SRAMs finds inside them.
  Six detailed-routing iterations leave 12,603 violations. After the two
  route ECO rounds, which hold the nets that they route again, and
  detoured clock nets, to the box of their pins, and the route_final
  stage, the command's listing is 15,995 (run 30). Most lie in the 250 um square where the north street
  meets the corridor, among engine 1's buffer registers (4,151 of run 26's
  15,168); others lie over V0 along the south street's west end, where
  west-edge inputs run down the 60 um strip beside V0 to the write
  registers in the south channel. More router passes do not lower it (run
  24's record). DRC, LVS and antennas follow from them. Moving W1 further
  west, or holding the corridor at 30% density, placed the units afresh
  and overflowed more (run 19's trials); a lower density held over the
  north-east square alone is the next placement trial (run 24's record).
  Most of the overflow is the streets' shortage of horizontal tracks,
  spilled over the macros on met5; met1 at the platform's 0.2 adjustment
  took the second route's overflow from 2,373 to 407 cells but moved the
  detailed router's violations onto met1 (20,748 against 16,324, run 25's
  record), so an adjustment between the two is the next routing trial.
- Timing. Setup at ss misses by 1.270 ns on 63 of 16,169 endpoints, the
  worst from `power_sum_row[8]` to `u_power_update.stage1_power[31]` (run
  30; run 24: -1.352 ns). The paths come from the placement and the clock
  tree of run 29's rebuild from synthesis, which the stages after detailed
  routing do not change. The route ECO rounds give the port registers'
  own tree and single port registers delay on their clock
  (`flow/port_clocks.tcl`).
- Shift mode. Setup, recovery, hold, every `scan_en` path and the port
  skew of the 7,215 `scan_en` registers pass at every corner (run 30);
  recovery from `rst_core_n` with 0.015 ns to spare at ss, and the port
  skew at 1.452 ns against 1.5 ns.
- Clocks. Port skew on clk_core misses in func at ss, 0.701 ns (run 30),
  and 69 clock pins exceed the 150 ps slew at tt (396.5 ps at
  `exp_x[2]`); clk_dec meets 0.5 ns at every corner and its insertion
  (2.896 ns, run 30) passes.
- Four mutants of the full draw (26 of 30 caught) and three of the control
  draw (17 of 20) survive (signoff mutants, run 30), within the limits.
- One whole `make signoff` in one command has not been run: run 30 ran by
  `make flow-final` from the stamps of run 29 (synthesis to detailed
  routing), and its sign-off, own checks, ECO and hand-off by their own
  targets.

- Cuts and metal inside the SRAMs. The command's drc takes the kit's
  SRAMs as black boxes and does not hold the routes' via2 and via3 cuts
  to the macro's own cuts, which stand on its internal vdd and gnd straps
  throughout its outline; `make check-macro-drc` runs the kit's back-end
  rules on clips of the GDS over each SRAM and stands in (a `tool:` row
  in `signoff/pending`). It passes on the power grid stage's GDS of run
  29 (macros, taps and grid, no routes, 8 of 8 clips), and fails on run
  30's final GDS: 824 markers in 8 of 8 clips, among them via2.1a at
  (1560.053, 698.745) and via3.2 at (1559.705, 698.655) in W1 and via2.2
  at (201.148, 644.457) in W0, and metal spacing on met2 to met5; on
  `pcc_eco`'s GDS, 881 markers in 8 of 8 clips. Each such place is a router violation
  of a net run through the SRAM's obstruction (Routing, above). As one of
  the own checks of both revisions it fails `make signoff-own` and
  `make signoff-own-eco` until the routes over the SRAMs are clean.
- Antennas on the GDS. check_antennas sees a macro or a cell only
  through its LEF. Every signal input of the cell LEF states a gate area
  and the flow's copy of the SRAM abstract gives each of its 59 inputs
  0.06 um2 (`make check-gate-areas`, in CI), so no input is left without
  one; the flow still repairs no antenna on a route that does not close
  (1,269 nets, run 30). Two trials of `repair_antennas` on run 29's
  detailed routes were not taken into the flow: at a 30% margin it put
  11,568 diodes on 5,513 nets and the router's first iteration then
  counted 217,991 violations; at no margin, 4,508 diodes on the 1,263
  nets, whose routing was not finished (run 30's record). No antenna measure on the GDS with the metal and
  gates inside macros and cells has been made of any run.

## Using it

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy and pytest, and the sky130A PDK under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model tests, signoff's lock, design, bench, coverage and mutant checks, the bench from all-ones and random starts with its self-test, and the flow through global placement with its checks |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make function` | signoff's function checks alone |
| `make place` | synthesis, floorplan, scan, taps, power grid and global placement, then `signoff run --early` and the floorplan check |
| `make flow-detail` | timing repair at the slow and fast corners and detailed placement |
| `make flow-cts`, `flow-route` | clock trees with clock gate copies and repair, then global routing |
| `make flow-route-repair` | slew, setup and hold repair against the global routes |
| `make flow-reroute` | a second full global route of every net, in a process of its own |
| `make flow-droute` | detailed routing and a fresh antenna check |
| `make flow-route-eco` | sign-off's parasitics of the detailed routes (`signoff run --only parasitics`), repeaters moved back onto the line between driver and loads, long-wire buffers, setup repair by sizing and hold repair at ss, tt and ff, legalization of the changed cells alone, and detailed routing of their nets, with detoured nets held to the box of their pins |
| `make flow-route-eco2` | the same round again on sign-off's parasitics of the first round's routes |
| `make flow-route-final` | hold at ss, tt and ff on sign-off's parasitics of the routes handed on: extraction, hold repair and routing again in rounds until an extraction shows no miss; the finish stage loads its database |
| `make flow-final` | fill, final database and GDS after the above |
| `make flow-routed-picture` | the routed layout picture from the GDS |
| `make eco-bench`, `eco-function` | the ECO revision's bench, coverage and mutants on the patched copy of the RTL |
| `make eco-layout`, `eco-gds` | the layout ECO on the base's routed database, and its GDS; each detailed-router run goes to a process of its own that holds every net with wires and routes only the changed nets (`eco/held_route.tcl`), or, with `ECO_HELD_ROUTE=0`, runs in the stage's own session over every net |
| `make handoff-eco` | the hand-off views of `pcc_eco` |
| `make handoff` | abstract, netlists, pin list, Liberty and SPEF per corner, SDC per mode |
| `make handoff-selftest` | the hand-off's parasitics check on a SPEF without one loaded net, which it must reject |
| `make check-own`, `check-own-selftest` | scan shift simulation, utilization, clk_dec insertion, pass-through stages, the DRC over the SRAMs, and their bad inputs |
| `make check-macro-drc`, `check-macro-drc-selftest` | the kit's back-end DRC rules (`sky130A_mr.drc`, pin and fill shapes counted as metal) on clips of the final GDS over each SRAM, with the macro's own layout, which the sign-off command's drc takes as a black box; its bad input (`tests/cases/macro_drc_cut_faults.py`) puts overlapping via2 cuts and close via3 cuts over one of two kit SRAMs; both run in CI's flow part and the check among the own checks |
| `make check-gate-areas`, `check-gate-areas-selftest` | every signal input of the cell LEF and of the flow's copy of the SRAM abstract states an antenna gate area; the kit's own SRAM LEF must fail it |
| `make fourstate`, `fourstate-selftest` | four-state Icarus simulation after reset, and its bad input |
| `make bench-starts`, `bench-starts-selftest` | every bench run on the RTL with Verilator from all ones and from a random start (the sign-off command's bench starts from zeros), and its bad input: `tests/cases/bench_starts_launch_undriven.edit` removes the scheduler's constant driver of the error transform's launch bit, which reads 0 from zeros and passes the command's bench, and fails 22 of the 24 runs |
| `make signoff` | all of the above from a clean checkout for both revisions: the base to GDS, the ECO layout, the hand-off views and their self-test, `signoff run --record` on `pcc` and `pcc_eco`, and the own checks on both |
| `make flow-picture` | the placement picture; `PICTURE_CONGESTION=build/flow/route_congestion.rpt` marks the overflow |

`build/` holds every output and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pcc` |
| `tb/` | the self-checking testbench, and behavioural models of the SRAM and the clock gate for the project's own simulations |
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
