Run 08: clock trees and global routing
======================================

Run 08 continues run 07 (commit ``c8eba8f``) with the new stages
``flow/cts.tcl`` and ``flow/route.tcl``. The stage scripts were started by
hand on run 07's ``detail.odb``, because a change to ``flow/common.tcl``
(one new reporting procedure) would have made make repeat every stage from
the floorplan on. The scripts that ran are the committed ones, except as
noted below.

Clock trees
-----------

The tree builder puts clock-gate cells on a tree of their own and balances
it against the register tree with chains of delay buffers, so insertion
delays are long. The SRAM clock pins are taken off the net before the tree
is built and each gets its own leaf buffer beside the nearest register
leaf. Latencies from ``cts_latency.rpt`` (ss, placement parasitics, rise):

=============== ============= ============= ============
clock           min latency   max latency   skew
=============== ============= ============= ============
clk_core        1.55 ns       8.05 ns       6.50 ns
clk_dec         1.07 ns       3.16 ns       2.08 ns
=============== ============= ============= ============

The worst skew falls between a clock gate's enable register and the gate
itself (``cts_skew.rpt``: 6.61 ns at the register against 2.76 ns at the
gate of ``u_engine0.u_butterfly.u_gate_product``). Timing before and after
the post-tree repair (``cts_timing_before_repair.rpt``, ``cts_timing.rpt``)::

    before: slow max clk_core wns -2.220 tns -293.468 failing 433
    after:  slow max clk_core wns -0.994 tns -12.237 failing 97
    after:  slow max clk_dec  wns  1.409 tns   0.000 failing 0
    after:  fast min clk_core wns -0.043 tns  -0.084 failing 2
    after:  fast min clk_dec  wns  0.051 tns   0.000 failing 0

Repair inserted 265 setup buffers and 524 hold buffers and resized 1,597
cells. The remaining setup misses sit in engine 1's butterfly (about 40
endpoints under 0.4 ns) and at the power update's stage 5 to 6 (-0.99 ns),
both between registers behind different clock gates.

Two things failed on the way and were fixed in the script:

- ``-balance_levels`` stopped the tree builder with CTS-0118 (no physical
  master for its dummy load cell). The option is obsolete, and the run uses
  ``-dont_use_dummy_load``.
- Joining each SRAM clock pin straight to the nearest register leaf loaded
  those leaves with up to 440 um of extra wire, which added about 0.45 ns of
  skew to their registers. Each pin now has a buffer of its own.

Global routing
--------------

The tree builder gave the clock nets a double-width rule, which the global
router removed a dozen nets at a time in rounds of congestion iterations.
With 1,332 clock nets that took most of its time, so ``flow/route.tcl``
now takes the rule off before routing.

Global routing overflows whatever capacity it is given. Trial runs of the
global router alone on ``cts.odb`` (no timing, 3 to 30 congestion
iterations):

============================ ============ ============ ============ ==========
adjustment met1..met5        met1 usage   met2 usage   overflow     wire
============================ ============ ============ ============ ==========
0.45 0.35 0.15 0.15 0.10     103.2%       92.1%        137,594      7.69 m
0.20 0.20 0.15 0.15 0.10     93.4%        96.5%        119,853      9.77 m
0.10 0.10 0.10 0.10 0.00     84.9%        90.0%        91,626       9.87 m
============================ ============ ============ ============ ==========

The congestion map (``pcc_congestion.png``, overflowing cells in red)
shows the overflow over the macros, not in the strips. Over a macro only
met5 runs, at a 3.4 um pitch, so a 6.9 um routing cell carries two
horizontal tracks and no vertical one. Counting nets whose pins lie on both
sides of a column gives 571 across the V column, 868 across W0 and W2, 675
across R and W1 and 847 across M0 and M1. A column boundary offers about
400 met5 tracks over its two macros and about 450 met1 and met3 tracks in
its three gaps, before the supply straps, so the crossing nets use all of
it and the router's detours add the rest.

Placement puts no unit in a strip: global placement is free, so a unit can
spread over both sides of a column, and every such unit adds crossings. Of
the 6,602 registers whose unit has a strip in the floorplan (front end and
parser in A, engine 0, NCO and rotator in B, bin processor, subtractor and
scheduler in C, engine 1 and the weight update in D, framer in E, each SRAM
wrapper's port logic on that port's face), 4,640 were placed outside it.

The global router's run with the stage's own settings (timing-driven, 30
congestion iterations, adjustments of 0.10 and 0.0) gave the same picture::

    met1   430484  373513  86.77%   9 / 1 / 43933
    met2   385813  356290  92.35%   1 / 9 / 31505
    Total 1338089 1038211  77.59%  17 / 20 / 91494
    [INFO GRT-0018] Total wirelength: 9915155 um
    timing: slow max clk_core wns -3.600 tns -1120.990 failing 910
    timing: fast min clk_core wns -0.636 tns -296.644 failing 1805

The stage was stopped in its timing repair, and detailed routing was not
started: with 91,494 cells of overflow the router would only trade shorts
for detours.

Fences were tried at placement and failed:

- The placer's regions are exclusive (GPL-0301, utilization "inf" with
  every strip fenced), because the unnamed logic cells can then go nowhere.
- Registers moved into their strips after a first placement and held there
  while everything else was placed again gave 19,078 to 32,103 crossing
  nets a column, against 512 to 788 from the free placement.

- Synthesis was tried with the hierarchy kept (``read_slang
  --best-effort-hierarchy``, ABC per module, cells renamed before the final
  flatten), so that every cell carries its unit's name. It worked, but the
  logic grew by 12% (520,269 against 465,938 um2) and the outline to
  2,538.74 x 1,591.20 um. Cell area by strip was A 33,592, B 196,305,
  C 176,777, D 146,583 and E 14,466 um2, so equal strips cannot hold the
  units, and strip shares of 0.45, 1.35, 1.2 and 1.0 gave widths of 73.4,
  220.2, 195.7 and 163.1 um.
- With every unit in an exclusive region of its strip (strip C left as the
  free area), the placer diverged at its first iteration (GPL-0304). Its
  region set-up counts the macros and the other strips as fixed area inside
  each region and reports a utilization of -1.6% for strip A.

None of these changes is in the flow. The next attempt needs fences that
the placer accepts beside the macros, or a placement of each strip on its
own, and should count the crossings at placement before any tree or
routing is run.

Trial sign-off on the tree's database
-------------------------------------

With no routed database, ``signoff run`` was run on ``cts.odb`` with the
function, logic and layout groups (``-D flow=build/flow_b -D stage=cts_fixed
--only function,logic,layout``). Its first attempt found two faults of the
flow, both now fixed in the scripts and applied to a copy of the database
(``cts_fixed.odb``) by a one-off script that did the same two edits:

- 7,512 supply pins of cells added by repair and the tree were on no net
  (``grid``). Every stage from repair on now ends with ``global_connect``.
- The SRAM clock buffers' nets had the instances' names, which Yosys
  rejects in the written netlist (``rtl``, ``equiv``, ``power``). Their nets
  are now named ``*_out``.

On ``cts_fixed.odb`` the trial ended ``SIGNOFF FAIL``, 13 checks passed:

=========================== ====================================================
check                       result
=========================== ====================================================
design, bench, coverage     pass (12 runs, 98.98% lines, 97.97% branches)
mutants                     pass (26 of 30 full draw, 17 of 20 control draw)
gatesim                     pass, 24 of 24 on the synthesized and the tree's
                            netlists
equiv, rtl                  pass; 14 of 23,212 compare points of ``rtl`` rest
                            on 20,000 random cycles, not a proof
structure, crossings        pass (121 lockup latches listed)
size, placement, macros,    pass
grid
routing, antenna            fail: no routed net
power, ir                   error: extraction found no routed net
timing, decks, project      not run
=========================== ====================================================

The project's own checks on the same database (``make check-own
check-own-selftest fourstate fourstate-selftest`` with ``CHECK_DB`` set to
it) all passed, and each rejected its bad input:

- scan shift: 17 chains, 7,483 flops, 121 lockup latches, 918 shift cycles;
- starting utilization 46.10% (512,788 over 1,112,387 um2), and 61.27% of
  the same area after the tree and its repair;
- clk_dec insertion delay 3.157 ns at most and 2.769 ns at least, with
  placement parasitics, against 3.5 ns;
- exactly two pass-through stages on all 133 bits;
- no unknown control output after reset in the four-state simulation of the
  tree's netlist.

The pass-through check's bad input assumed that the exit register drives
its port directly; after ``buffer_ports`` a buffer sits between them, and
the edit script now finds the clock behind it.
