Run 16: street density, a thinner met5 grid and more routing rounds
===================================================================

Run 15 left 29,866 cells of global-routing overflow after the tree, over
and beside W1, M1 and the east corridor and beside W0 and V0. The cuts
through three macros (x = 500 and 1,732 um) had 704 and 688 signal nets
across them after the tree, against about 1,300 tracks, so the through
traffic alone did not fill them. The overflow came from the street
sections at the ends of the middle row, which carry the port pins of
three macro rows, the streets' own cells and the traffic round the macros,
while the opening in the middle of the die had routing to spare. About 740
nets had global routes on met1 to met4 inside a macro's outline, where no
track exists: most had every pin on one side of the macro and had been
pushed over its edge from a full street.

Each trial below ran the committed flow with one change in a worktree of
its own, at four threads, from synthesis to global routing of the tree's
database with 30 rounds.

Trials
------

=================================== ======== ======= ======= ==========
trial                               overflow demand  route   setup WNS
                                                     length  after tree
=================================== ======== ======= ======= ==========
run 15 (reference)                    29,866 721,690 6.95 m  -0.308 ns
a: street sections at 70%             25,214 741,167 7.16 m  -0.277 ns
b: street sections at 50%             23,310 780,358 7.43 m  -0.723 ns
c: routability-driven placement on    27,726 809,516 7.78 m  -0.340 ns
the global router's map
d: b, met5 straps every 54.4 um       21,635 777,878 7.39 m  -0.723 ns
e: b, east end at 70%, density 0.75   30,417 799,098 7.67 m  -0.771 ns
f: d and e                            27,866 798,733 7.64 m  -0.771 ns
g: d, W1 150 um west of the end       14,601 735,328 6.99 m  -1.127 ns
h: d, W1 250 um west of the end       30,082 822,555 7.87 m  -1.383 ns
=================================== ======== ======= ======= ==========

Street density. A partial blockage over each of the four street sections
beside W0 and W1 (from a gap's width west of the macro to a gap's width
east of it) leaves the placer only part of their area, and is removed
after global placement. At 50% the placer's lowest feasible density rose
from 0.59 to 0.69, and the cells went to the middle of the streets and
the opening. The west cleared, and the overflow gathered at the north end
of the corridor, where engine 1's cells took 28,000 um^2 of a 132 x 300 um
box beside the north street. Closing the east end as well (e, f) needed a
target density of 0.75 everywhere else and overflowed more.

met5 grid. Over a macro, met5 is the only layer that runs east-west, and
straps every 27.2 um took about a quarter of its tracks for a static drop
of 0.38% (run 14). The straps now alternate every 54.4 um, with a VDD and
VSS pair of their own in the south channel, whose rows reach no other met5.
The global router counts 147,854 met5 track cells instead of 133,176.

Routing rounds. The global router's rip-up rounds went on lowering the
overflow past the 30 that the stage ran:

=========================== ============ ============ ============
database                    30 rounds    100 rounds   100 rounds,
                                                      run time
=========================== ============ ============ ============
run 15 tree                 29,866       22,149       55 min
d (run 16)                  21,635       14,297       68 min
g                           14,601       7,988        57 min
=========================== ============ ============ ============

W1's place. In d the corridor beside W1 held engine 1, which sits where
both of W1's ports are nearest, and the pass-through's 133 long wires ran
through the same cells. Moving W1 150 um west gives engine 1 a strip of
its own between W1 and the corridor, and took the overflow to 14,601 at
less wire than run 15. Moving it 250 um spread the congestion over the
whole die (7.87 m), so the result is sensitive to the exact place and
rests on one placement. Setup after the tree is 0.4 ns worse in g. The
move is in the flow from commit ``40e4131`` and has not been routed.

Run 16
------

Run 16 is trial d with 100 global-routing rounds, the flow of commit
``caed687``, built at four threads, with six detailed-routing passes on
14 threads. ``make signoff-run`` and ``make signoff-own`` ran on its final
database. The ECO and the hand-off were not run again on it.

::

    route: global routing overflow 14297
    route: timing repair left out, 14297 cells of overflow
    [INFO DRT-0199]   Number of violations = 133632.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 93062.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 92462.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 66491.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 57891.      (iteration 4)
    [INFO DRT-0199]   Number of violations = 53898.      (iteration 5)
    droute: 1408 nets break an antenna rule after detailed routing
    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

================================ =================== ===================
figure                           run 14              run 16
================================ =================== ===================
global routing overflow          29,858 (30 rounds)  14,297 (100 rounds)
after the tree
setup WNS after the tree, ss     -0.308 ns           -0.723 ns
router, first iteration          416,537             133,632
router, last iteration           256,967 (third)     53,898 (sixth)
command's routing listing        48,912, of them     26,001, of them
                                 29,235 shorts       15,419 shorts (8,584
                                                     on met5)
DRC markers                      26,985 in 24 rules  9,204 in 22 rules
                                 (m1.2 8,070, m5.2   (m5.2 4,860, m1.2
                                 7,271)              1,697)
LVS                              1,766 shorts, 8,490 291 shorts, 2,078
                                 wires at the SRAMs' wires at the SRAMs'
                                 inner met2          inner met2
antenna nets                     1,239               1,408
setup, func, ss                  -7.940 ns (891      -16.026 ns (999
                                 endpoints)          endpoints)
hold, func, ss / tt / ff         -0.887 / -0.597 /   -1.880 / -1.167 /
                                 -0.298 ns           -0.636 ns
port skew clk_core / clk_dec, ss 1.332 / 1.611 ns    1.020 ns / passes
clk_dec insertion (own check)    6.255 ns            4.173 ns
static drop VDD / VSS            0.38% / not kept    0.66% / 0.56%
wire length (sign-off)           4.99 m              5.34 m
cell area                        658,408 um^2        678,651 um^2
================================ =================== ===================

Global overflow fell by half and the router's first iteration started
from a third of run 14's violations, so the detailed route came much
closer, but six iterations still leave 53,898. Of the 26,001 that the
command lists, 17,045 lie between x = 1,600 and 2,400 um, beside and over
W1, M1 and W2, and 3,573 in the west of the south street (400 um squares)::

            x    0    400    800   1200   1600   2000   2400
     y 1200      1      2      0     39   2106   1753    282
     y  800    451    559    911    975   3658   3138    283
     y  400   1834   1739    327    244   4338    733     37
     y    0      5     88    820    353    987    332      6

The worst setup path runs from the front end's phase register into the
rotator over a net that the router left long (18 ns of slew at ss); it
was -0.3 ns after the tree. The hold misses end at the SRAMs' address
pins (R's addr0[6] worst) and were not analysed in this run. No repair
ran after global routing, since the route still overflows. The static drop rose
from 0.38% to 0.66% with half the met5 straps, against 3% allowed.

Own checks on the final database: scan shift through 17 chains (7,483
flops, 123 lockup latches), utilization, pass-through stages and the
four-state simulation pass; ``clk_dec`` insertion fails at 4.173 ns; every
self-test fails its bad input as it must.

Where the global overflow stays (cells marked red, layout picture of the
placed database with the tree):

.. image:: pcc_congestion_run16.png

Routed layout from the GDS (met1 blue, met2 red, met3 green, met4 ochre,
met5 violet):

.. image:: pcc_routed_run16.png

Not run
-------

The ECO layout, its sign-off and the hand-off views were not run on run
16's database, and W1's move (trial g) has not been taken through
detailed routing. A detailed-routing probe on run 15's route, at six
threads, reached 418,117, 284,470, 250,528, 167,083 and 147,408
violations in its first five iterations and was stopped.
