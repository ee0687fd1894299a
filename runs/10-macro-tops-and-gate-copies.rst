Run 10: routing over the macros, strips and clock gate copies
=============================================================

Run 10 takes the frozen RTL (commit ``c8eba8f``) through the flow with
three changes, each judged at global routing: the global router is given
met5 over the macros, the strips are sized from the netlist, and each clock
gate gets a copy for every 200 um square that holds its registers. A fourth
change, holding every cell in its strip, was tried and dropped.

The global router saw no met5 over the macros
---------------------------------------------

Run 08 put the overflow over the macro columns. The router's resource
table shows why: with the SRAMs in the block it counts 51,111 met5 track
cells on the die, and 159,704 with the SRAMs deleted from a copy of the
database. It treats a block cell as an obstruction on every layer, met5
included, although the SRAM abstract obstructs met1 to met4 only. Over a
column that leaves no capacity at all, so every net across a column had
to squeeze through the three gaps, and the detailed router would have been
handed guides that avoid met5 where it is free.

``open_macro_tops`` in ``flow/common.tcl`` now gives the router the macros
as plain cells, with their met1 to met4 obstructions copied into the block,
and ``close_macro_tops`` restores both before the database is written. The
router alone on run 08's detailed placement (adjustments 0.10 on met1 to
met4, none on met5)::

    macros as blocks:        met5  51111   overflow 132,294 (no congestion iterations)
    obstructions copied:     met5 131386   overflow  61,673 (no congestion iterations)
                                           overflow  17,509 (15 congestion iterations)

The met5 straps of the power grid take the rest of the difference to
159,704.

Strips from the netlist
-----------------------

``flow/strips.tcl`` gives every cell a strip before the macros are placed,
from the units of ``strip_units``, the SRAM pin faces and the ports, then by
majority of neighbours and single-cell moves that cut column crossings. The
strip widths follow the cell area of each strip (60 um at least)::

    floorplan: nets across the four columns, counted from the strips: 266 262 599 179
    floorplan: cell area by strip (um2) A 20925 B 170270 C 142146 D 120113 E 12432
    floorplan: strip widths (um) A 60.0 B 209.2 C 174.6 D 147.5 E 130.0

Holding the cells in their strips failed. The placer's fences and regions
count the held cells and macros twice and diverge (utilization -5.1% and
-286%, GPL-0305). Moving every cell into its strip after a free placement,
once by order in x and once more in bands of equal area, kept the
crossings near the netlist's figures (295, 283, 617 and 190 nets), but it
packed each unit into a tall narrow band:

================================================ =============== ===============
figure                                           cells in strips free placement
================================================ =============== ===============
setup WNS after detailed placement, ss           -0.794 ns       -0.042 ns
setup WNS after the tree and repair, ss          -3.108 ns       -0.467 ns
global routing overflow after the tree           194,680         47,472
met2 and met4 use                                98.3%, 107.3%   78.5%, 59.7%
================================================ =============== ===============

The flow therefore keeps the free placement. With it the derived widths are
worse than run 08's equal strips. After the tree 857, 733, 651 and 1,037
nets cross the columns (run 08: 571, 868, 675, 847): strip A at 60 um leaves
the front end's logic east of the V column, and strip E draws logic of
strip D across the M column. The same flow with equal strips, run beside it
to global routing:

================================================ =============== ===============
figure                                           derived widths  equal strips
================================================ =============== ===============
router alone on the placed database, 15 rounds   19,966          12,122 (run 08)
setup WNS after detailed placement, ss           -0.042 ns       -0.005 ns
setup WNS after the tree and repair, ss          -0.467 ns       -0.105 ns
hold after the tree, ff                          +0.041 ns       +0.037 ns
global routing overflow after the tree           47,472          33,966
setup WNS on global routes, ss (no repair)       -6.016 ns       -3.302 ns
================================================ =============== ===============

The routed database of this run was already under way with the derived
widths, so it keeps them; the next run goes back to equal strips.

Clock gate copies
-----------------

Run 08's tree balanced every branch against the longest gated one: a clock
gate whose registers spread over 2.3 mm of the die. ``flow/cts.tcl`` now
gives each gate a copy for each 200 um square that holds some of its
registers, with the same clock, enable and test enable, before the tree is
built (427 copies of 123 gates)::

    run 08:  clk_core latency 1.55 to 8.05 ns   after repair wns -0.994 ns, 97 endpoints
    run 10:  clk_core latency 1.45 to 6.40 ns   after repair wns -0.467 ns, 22 endpoints

The remaining misses are enables of the parser's staging gates, launched
from ``fe_w2_write_enable`` behind a late leaf and checked at a gate on an
early one. Latency is still high: the clock port drives 0.32 pF to the root
buffer at the die's centre (1.1 ns), and the tree adds delay buffers at
five levels.

Global routing after the tree
-----------------------------

``flow/route.tcl`` with the committed settings on the tree's database::

    met1   429600  317131  73.82%   6 / 2 /  6422
    met2   393417  308749  78.48%   1 / 7 /  6509
    met3   279303  157437  56.37%   5 / 2 /  7558
    met4   191882  114588  59.72%   1 / 6 / 14211
    met5   131386   91028  69.28%   5 / 1 / 12772
    Total 1425588  988933  69.37%  18 / 18 / 47472

The overflow sits over the V and M columns (``pcc_congestion_run10.png``), where
the narrow strips A and E send the most nets across. Routing clock nets on
met1 to met5 instead of met3 to met5, without timing weights, gave 46,738,
so the clock layers are not the cause.

The route stage first also repaired timing on the global routes and put in
antenna diodes. ``repair_design`` ran for over 50 minutes without an end,
and the first round of 6,898 diodes then took over 25 minutes to route
13,452 nets again, so both were taken out of ``flow/route.tcl``.

Detailed routing, GDS and sign-off
----------------------------------

``flow/droute.tcl`` ran with 14 threads and ``route_iterations`` of 1, which
is the first pass and one repair pass (about 25 minutes each). The first
pass ended with 602,554 violations and the repair pass with 475,140.
Fill, the final database and the GDS followed (``flow/finish.tcl`` and the
GDS rule, run by hand on this flow folder, ``pcc_routed.png``).

For want of time the sign-off command ran as five ``--only`` runs side by
side on this database (``-D flow=build/flow_f``: timing, layout, decks,
logic with project, function), not as one run, so there is no single
verdict and no ``runs/signoff.csv``. Every part ended FAIL or OPEN:

=============================== =====================================================
check                           result
=============================== =====================================================
lock, size, structure, equiv,   pass (``rtl``: 7 of 7, partly on random cycles)
rtl, crossings
design, bench, coverage,        pass (function run; bench 8,997 cycles a block,
mutants, gatesim                latency 12 cycles)
placement, macros, grid         pass
power, ir                       pass: 161.2 mW (92.4 mW in the SRAMs), static drop
                                0.755% (13.6 mV)
corners, parasitics, sdc,       pass
constrained, exceptions
routing                         fail: 50,171 violations (met1 spacing 5,200,
                                via4 shorts 5,224, via3 shorts 4,859, ...)
antenna                         fail: 1,469 nets
slack                           fail: func setup -9.387 ns at ss (1,284 endpoints),
                                +0.795 ns at tt, +3.821 ns at ff; hold -0.539 ns at ss,
                                -0.446 ns at tt, -0.296 ns at ff (75 endpoints);
                                shift setup -2.136 ns and recovery -1.765 ns at ss
clocks                          fail: one clk_core port register 0.637 ns from the
                                mean at ss; 25 clock pins over 150 ps at tt
electrical                      fail: 9,162 pins over slew and 222 over capacitance
                                at ss
lvs                             fail: 1,291 shorts, 2,010 wires on the SRAMs' met1
drc                             fail: 47,663 errors in 25 of 28 rules (m1.2 spacing
                                15,015, ct.2 692, ...)
goals                           error in the logic run, which has no bench figures
record                          open: no full run with ``--record``
=============================== =====================================================

The worst setup paths and the worst slew end at the enable pins of clock
gate copies. The copies share their gate's enable net, which the tree
stage never buffers: one enable register drives 833 fF, and the slew at a
copy's enable reaches 12.6 ns at ss. The copies need ``repair_design`` on
their enable nets before the tree. The hold misses are short paths into
the framer's status registers, left because no repair ran after routing.
The hand-off views stopped at the fast corner's SPEF, which leaves nets
without parasitics on this unfinished routing.

The project's own checks on the final database (``make signoff-own`` with
``SIGNOFF_OUT`` at the timing run):

- scan shift simulation: pass on all 17 chains (7,483 flops, 123 lockup
  latches, 918 shift cycles);
- starting utilization: pass, 46.10%;
- pass-through stages: pass, two on all 133 bits;
- clk_dec insertion delay: fail, 4.435 ns with the extracted SPEF against
  3.5 ns (3.157 ns at run 08 with placement parasitics);
- four-state simulation: pass, no control output unknown in 4,000
  ``clk_core`` and 4,693 ``clk_dec`` samples after reset. The unknown
  ``ref_ready``, ``out_valid`` and ``out_tag`` first listed here came from
  the bad-input run, which holds ``rst_core_n`` high and must fail;
- every bad input of these checks was rejected.
