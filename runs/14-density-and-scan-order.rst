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
