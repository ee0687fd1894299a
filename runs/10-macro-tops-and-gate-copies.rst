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

The overflow sits over the V and M columns (``pcc_congestion.png``), where
the narrow strips A and E send the most nets across. Routing clock nets on
met1 to met5 instead of met3 to met5, without timing weights, gave 46,738,
so the clock layers are not the cause.
