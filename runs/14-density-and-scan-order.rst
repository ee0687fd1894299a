Run 14: whole macro obstruction, middle-row trials, scan order and density
==========================================================================

Run 13 left 32,958 cells of global-routing overflow after the tree. Run 14
first made the SRAMs whole obstructions on met1 to met4, then tried two
further arrangements of the middle row (one of them FR-2's proposal), a
scan order that follows the placement, and a higher placement density.
Each trial ran from the same frozen RTL through the committed flow in a
worktree of its own, to global routing of the tree's database, with four
threads, three trials side by side.

Whole obstruction on met3 and met4
----------------------------------

The kit's LEF obstructs met3 and met4 inside the SRAM only in strips (61
and 143 rectangles). On run 13's routed database, 776 nets had global
routes on met1 to met4 inside a macro's outline, about 15,800 guide cells,
most of them on met4: the router used the tracks between the strips to
cross the macros north-south. ``flow/sram_views.py`` now adds a met3 and
a met4 obstruction over the whole macro less 2 um at each edge, where the
signal pins stand 1.06 um deep and the kit's own obstruction still holds.
The supply grid is unchanged by it (20,225 VDD and 21,076 VSS vias, the
same as run 13), and the run-13 arrangement overflowed by 33,368 with it,
against 33,257 without (t15), so the router had already counted those
tracks as nearly full.

Trials
------

All figures are the global router's after 30 rounds, with 0.45, 0.35, 0.10
and 0.10 of the capacity held back on met1 to met4, on the tree's
database. Demand is the router's total of used track cells out of about
1,098,600. Setup and hold are the tree stage's own figures at ss and ff
with placement parasitics.

=================================== ======== ======= ======== ========= =========
trial                               overflow demand  route    setup WNS hold WNS
                                                     length   ss        ff
=================================== ======== ======= ======== ========= =========
run-13 arrangement, whole            33,368  802,252 7.68 m   -0.944 ns +0.051 ns
obstruction (split)
W0 and W1 side by side in the        42,075  850,910 8.14 m   -1.208 ns +0.044 ns
middle, an opening at each end
(ends)
FR-2: W0 at the west end, W1         51,529  867,734 8.33 m   -2.424 ns +0.050 ns
centred at x = 1,516 um (fr2)
split, scan order by nearest         30,342  784,366 7.51 m   -1.059 ns +0.050 ns
flop (scan)
scan, placement density 0.70 (d70)   29,858  725,007 6.98 m   -0.308 ns +0.050 ns
scan, placement density 0.80 (d80)   43,112  736,503 7.06 m   -0.076 ns +0.043 ns
=================================== ======== ======= ======== ========= =========

The two other arrangements of the middle row lengthened the wire by 6% and
8% and overflowed more: with the engines' macros in the middle, engine 0
and engine 1 moved into the end openings, away from the bin processor and
the front end, and FR-2's move narrowed the opening that engine 0 fills
(doc/design_review.rst, FR-2). The run-13 arrangement stands.

Scan order. The chains ran along a serpentine over 16 bands of the die,
one clock domain after another, so a domain spread over the die took its
flops from every band: 0.28 m of wire at 37 um a hop. ``flow/place.tcl``
now takes, from the core's south-west corner, the domain with the flop
nearest to the chain's end and inside it always the nearest flop left. On
the same placement that is 0.18 m at 24 um a hop, with 123 lockup latches
(122 before), and 3,026 cells less overflow after the tree.

Placement density. The placer raised the target of 0.50 to 0.59, the
lowest it accepts for the free area, so the cells were spread evenly over
every street and the opening. Global routing of the placed databases,
without repair or tree, gave 27,906 at 0.59 (7.13 m), 20,321 at 0.70
(6.38 m) and 29,543 at 0.80 (6.58 m). After the tree, 0.70 overflowed
least (29,858) with 9% less wire than 0.59 and the best setup of the
three, while 0.80 packed the streets beside W1 and M1 until they
overflowed by 43,112. The flow now places at 0.70.

Where the overflow stays (d70, cells a 200 um square)::

     1400    .    .    .    1    .    .    .   49  253  404  668   98    .
     1200    .   53   64  114    .    6    3   27  338  600 1232  199    .
     1000    5  271  233  483   84   42   59  326  926  865 1593 1779  411
      800    .  166  317  360  112   21    .   26  768  818 1436 1097  184
      600    7  335  496  412   20   16    .   18  679  508  565  728  204
      400   28  648  788  864  102  146   85  253  584  220  247  592  146
      200    4  130  179  189  133  224   49   58  155   97   95   17    .
        0    .    .   18   91  108  168   15   22    .    .    .    .    .
             0  200  400  600  800 1000 1200 1400 1600 1800 2000 2200 2400

It lies over and beside W1, M1 and the east corridor, where engine 1 and
the bin processor's power update sit, and beside W0 and V0 in the west.
The pass-through's 128 data nets run the corridor's full height, and with
engine 1's cells in the corridor their global routes detoured to 5 to 6
mm of guide each, over W1, M1 and W2.

Full pass
---------

The d70 trial's database, built by the committed flow of commit
``30d4128`` at four threads, was taken on by ``make signoff`` in the main
build folder: detailed routing (iterations 0 to 2, as in run 13), fill,
GDS, the ECO layout, the hand-off views and the sign-off runs. The parts
after the ECO ran side by side by their own targets (``signoff-run``,
``signoff-run-eco``, ``signoff-own``, ``handoff``, ``handoff-eco``) once
the ECO stage had stopped on a script fault in its diode step (fixed in
``e24fc07`` and run again).

::

    route: global routing overflow 29858
    route: timing repair left out, 29858 cells of overflow
        Completing 100% with 416537 violations.     (iteration 0)
        Completing 100% with 302492 violations.     (iteration 1)
        Completing 100% with 256933 violations.     (iteration 2)
    droute: 256967 violations left by the router
    droute: 1239 nets break an antenna rule after detailed routing
    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

================================ =================== ===================
figure                           run 13              run 14
================================ =================== ===================
global routing overflow          32,958              29,858
after the tree
detailed router violations       211,945             256,967
command's routing listing        43,541, of them     48,912, of them
                                 16,461 shorts       29,235 shorts
DRC markers                      28,793 in 25 rules  26,985 in 24 rules
                                                     (m1.2 8,070, m5.2
                                                     7,271)
LVS                              2,005 shorts, 9,379 1,766 shorts, 8,490
                                 wires at the SRAMs' wires at the SRAMs'
                                 inner met2          inner met2
antenna nets                     1,453               1,239
setup, func, ss                  -4.710 ns (949      -7.940 ns (891
                                 endpoints)          endpoints)
hold, func, ss / tt / ff         -1.147 / -0.905 /   -0.887 / -0.597 /
                                 -0.546 ns           -0.298 ns (216 to
                                                     466 endpoints)
port skew clk_core / clk_dec, ss 0.774 / 1.873 ns    1.332 / 1.611 ns
static drop VDD                  0.42%               0.38%
power                            156.7 mW            155.1 mW
wire length                      5.47 m              4.99 m
cell area                        672,495 um^2        658,408 um^2
================================ =================== ===================

Less wire and less global overflow did not give a better detailed route:
the router's first iteration started from 416,537 violations against
349,638 in run 13, and ended the third at 256,967. At 0.70 the units sit
closer together (layout picture below), so the streets beside W1, M1 and
the corridor carry more pins and wire in each cell, and the router's
shorts there (via2 to via4 cuts, met1, and met5 against the supply
straps) are what sign-off counts. Setup at ss is worse (-7.940 ns inside
the bin processor's multiplier) on nets that the unfinished route
lengthened; after the tree it was -0.308 ns. Hold misses (216 to 466
endpoints) come with the same unfinished routes; every removal and
pulse-width miss is again on ``pt_credit_out[1]``.

``pt_credit_out[1]``. Its clk_dec leaf ran 1,086 um from its buffer in
both runs: the tree builder split the 13 ungated clk_dec registers by
count, and one leaf took this register at the north edge with six credit
registers at the south edge. The routed leaf reached 2.97 ns of slew, and
the own insertion check read 6.255 ns there. The tree stage now rejoins
any sink more than 450 um from its leaf buffer to the nearest leaf of the
same tree (``ff6de33``). On this database's tree stage that moved 12
sinks, ``pt_credit_out[1]`` to a leaf 389 um away, with setup and hold
after the tree unchanged (WNS -0.308 ns, TNS -0.914 to -0.764 ns). It has
not been taken through routing in this run.

Own checks on the final database (``make signoff-own``): scan shift
through 17 chains, 7,483 flops and 123 lockup latches passes; utilization
passes (35.78% of the rows, 46.10% at freeze); pass-through stages pass
(133 bits, two stages each way); four-state simulation passes; the
``clk_dec`` insertion check fails at 6.255 ns on ``pt_credit_out[1]``; every
self-test fails its bad input as it must.

The hand-off (``make handoff``) wrote all 13 views of ``pcc`` from this
database, with the parasitics check now counting only loaded drivers (the
385 unannotated drivers of run 13 and this run drive nets without a load).

.. image:: pcc_congestion_run14.png

Routed layout from the GDS (met1 blue, met2 red, met3 green, met4 ochre,
met5 violet):

.. image:: pcc_routed_run14.png

Run 15: the stray-sink fix through routing
------------------------------------------

The flow of ``ff6de33`` (run 14's flow with the tree stage's stray-sink
step) ran from run 14's detailed placement to GDS in a worktree of its own,
at four threads, and only sign-off's parasitics, clocks and slack checks
ran on it (``signoff run --only parasitics,clocks,slack``), with the own
``clk_dec`` insertion check on its SPEF. Its database is now the build
folder's ``flow``.

::

    route: global routing overflow 29866
        Completing 100% with 399377 violations.     (iteration 0)
        Completing 100% with 284462 violations.     (iteration 1)
        Completing 100% with 250497 violations.     (iteration 2)
    droute: 250528 violations left by the router
    droute: 1194 nets break an antenna rule after detailed routing
    SIGNOFF PARTIAL pcc (not signed off): 1 passed; open: slack, clocks

========================================= ================== ==================
figure                                    run 14             run 15
========================================= ================== ==================
setup, func, ss                           -7.940 ns          -4.923 ns (870
                                                             endpoints)
hold, func, ss / tt / ff                  -0.887 / -0.597 /  -0.428 / -0.302 /
                                          -0.298 ns          -0.248 ns
removal and pulse width                   miss on            pass
                                          pt_credit_out[1]
port skew clk_dec, ss                     1.611 ns           0.795 ns (5 of 266
                                                             port registers)
port skew clk_core, ss                    1.332 ns           1.314 ns
worst clock slew, tt                      2,968 ps           789 ps (29 pins
                                                             over 150 ps)
clk_dec insertion, ss (own check)         6.255 ns           3.898 to 5.460 ns
========================================= ================== ==================

The stray leaf is gone: ``pt_credit_out[1]`` no longer leads any list. The
``clk_dec`` insertion still fails everywhere on the extracted route, from
3.898 ns on ``credit_entry[3]`` to 5.460 ns on ``entry_data[0]``, against
1.6 to 2.6 ns estimated after the tree: the corridor's unfinished,
detoured routes lengthen the tree's wires. Run 15 had no full sign-off,
own checks or ECO.
