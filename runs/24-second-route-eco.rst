Run 24: a second route ECO round, and hold closed at every corner
=================================================================

Run 23 left hold missing at ss, tt and ff (-0.165, -0.210 and -0.147 ns)
on the weight update's ``leak_off`` to ``stage1_carry`` paths, because
its route ECO stage routes the detoured clock nets anew after its own
hold repair. A second round of the same stage on sign-off's parasitics
of the first round's routes (``route_eco2``) had stopped before its first
detailed-routing pass with DRT-0218. This record finds why, changes the
stage, and puts the second round into the flow.

Cause of DRT-0218
-----------------

The stage was run by hand up to the detailed router on run 23's
``route_eco.odb`` and the database written there. ``net3257`` (from
``wire3275``, a ``buf_16`` at x = 1,361, y = 476 um, to a ``nor2_8`` and a
``buf_6`` at x = 2,254, y = 75 um) was not among the nets that the round
changed, yet it came to the router without a wire and with no guides but
the three that the global router puts on its pins' own cells, 900 um
apart: nothing joined its pins, which is what DRT-0218 reports. In the
first round the net had been held to the box of its pins, and routed.
1,365 nets came to the router without wires where the round had changed
1,080, so some 285 nets lost their wires in the round's repair without
being counted as changed; all but four of them had guides from the
incremental global route. The cause of that loss was not found.

Fix
---

``flow/route_eco.tcl`` and ``flow/guides.tcl`` (commits ``914da85``,
``9402ad5`` and ``4eba8fb``):

1. Before detailed routing, every net without a wire whose guides do not
   form one connected set in the plane (``guides_connected``) is held to
   the box of its pins, as a detoured net is. On run 23's routes this
   holds no net in the first round (the stage run by hand to the router
   from ``droute.odb``) and ``net3257`` alone in the second. An earlier
   form of the rule, any unrouted net with no guides beyond its pins'
   cells, would have held four nets in the first round (their pin guides
   touch) and was narrowed so that the first round stays as it was.
2. ``hold_guides`` keeps the global router's guides of each net that it
   holds. If the detailed router still reports DRT-0218 on a held net,
   the stage and the ECO layout put those guides back and start the
   router again, up to ten times; a net that was not held still stops
   the run. Tested on run 23's ``route_eco.odb``: three nets held and put
   back got their former guides exactly, and a DRT-0218 on a net that was
   not held stopped with the error.
3. ``make flow-route-eco2`` joins the flow, and the finish stage loads
   its database.

Run 24
------

Run 24 is the flow of commit ``4eba8fb`` from run 23's databases. The
first round's database is run 23's: the stage's script changed only by
the rule of step 1, which holds no net there, and by the DRT-0218 path of
step 2, which run 23's first round did not take, so the stamp of
``route_eco`` was rewritten to the new content's hash rather than routing
it again. ``route_eco2`` took 2,693 s (38 minutes of it the detailed
router at 14 threads), finish 63 s, the GDS 10 s. ``make signoff-run``,
``make signoff-own`` and ``make handoff`` ran on its final database, and
the ECO on it::

    route_eco: 270 repeaters on failing setup paths, 2 moved towards the line between driver and loads
    route_eco: 63 cells added, 409 resized, 247 moved
    route_eco: 15 nets on failing setup paths with guides over 50.0 um beyond their pins
    route_eco: 0 clock nets with guides over 50.0 um beyond their pins
    route_eco: 1080 nets routed again
    route_eco: 22 nets routed again held to the box of their pins
    route_eco: 1 unrouted nets whose guides do not join their pins held to the box of their pins (net3257)
    [INFO DRT-0199]   Number of violations = 32370.   (first pass; then 24,298, 23,557, 21,139)
    route_eco: 18565 violations left by the router
    route_eco: 1179 nets break an antenna rule after the ECO's routing
    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

The second round's input, timed in OpenROAD with sign-off's SPEF files of
the first round's routes, read -1.859 ns of setup at ss on 154 endpoints,
-0.210 ns of hold at tt (15) and -0.147 ns at ff (26)
(``route_eco2_before.rpt``). A hand run of the second round with the
earlier form of step 1 (four nets held by it) counted 32,369, 24,298 and
23,557 violations in its first three passes, against the flow's 32,370,
24,298 and 23,557, and was stopped there.

================================ =================== ===================
figure                           run 23              run 24
================================ =================== ===================
global routing overflow, first   2,097 / 2,373       2,097 / 2,373 (the
/ second route                                       same routes)
router's own count after the     40,567              18,565
last route ECO round
command's routing listing        17,894, of them     17,855, of them
                                 14,283 shorts       14,305 shorts
                                 (4,139 on met5)     (4,083 on met5)
DRC markers                      3,252 in 18 rules   3,172 in 17 rules
                                                     (m1.2 1,067, m5.2
                                                     848, m2.2 674, m3.2
                                                     332)
LVS                              177 shorts, 705     185 shorts, 697
                                 wires at the SRAMs' wires at the SRAMs'
                                 inner met2          inner met2
antenna nets                     1,183               1,179
setup, func, ss                  -1.314 ns (153,     -1.352 ns (55,
                                 TNS -56.1 ns)       TNS -15.1 ns)
setup, func, tt / ff             +1.995 / +3.373 ns  +1.965 / +3.345 ns
hold, func, ss / tt / ff         -0.165 / -0.210 /   +0.178 / +0.084 /
                                 -0.147 ns           +0.048 ns (passes)
shift, ss                        setup -0.224 ns     setup -0.213 ns (3),
                                 (3), recovery       recovery passes
                                 passes
clk_core port skew, ss / tt      0.941 / 0.536 ns    0.943 / 0.538 ns
clock slew, tt                   530 ps on 61 pins   530 ps on 58 pins
clk_dec insertion (own script)   2.942 ns            2.942 ns
slew and capacitance pins, ss    1,570 and 31        1,568 and 31
static drop VDD / VSS            0.68% / 0.66%       0.68% / 0.66%
power (workload, tt)             152.6 mW            152.6 mW
cell area                        694,308 um2         696,822 um2
wire length (sign-off)           5.02 m              5.02 m
================================ =================== ===================

Hold now passes at every corner in both modes, and setup at ss fails on
55 endpoints with a TNS of 15.1 ns where run 23 had 153 and 56.1 ns. The
worst path is still the input ``ref_valid`` to ``ref_ready`` (-1.352 ns):
the input buffer sits at the west edge (x = 5, y = 547 um), the gates of
``ref_ready``'s cone at x = 2,240 to 2,266, y = 57 to 114 um beside the
front end's other logic, and the register itself at x = 1,448, y = 481
um, so the path walks about 3,000 um, and its capture clock arrives
1.02 ns before the arrival that the input delay counts from. The next are
engine 1's far-read bits to the bin processor's row registers (-0.797 ns
at ``second_data[26]`` to ``real_sum_row[19]``). The routing listing,
DRC, LVS and antennas stay where run 23 left them: the second round
changed 1,080 nets, against 1,969 in the first.

Where the routing violations are
--------------------------------

Of the command's 17,855 violations in run 24, 4,353 lie in the 250 x
250 um square at x = 2,250 to 2,500, y = 1,000 to 1,250 um, where the
north street meets the pass-through corridor. Read from run 23's listing
(3,472 there), they are met1 and met2 shorts among engine 1's
``buffer_im`` and ``buffer_re`` registers and their gated lane clocks,
and run 23's placement has 65% to 84% of the rows filled in the 50 um
squares there (x = 2,250 to 2,450 um), against the placer's target of
0.70 over the die and 50% in the street sections beside the middle row.

Trial: more detailed-routing passes
-----------------------------------

The router was run again on ``route_eco2.odb`` for five more passes at
12 threads, in a folder of its own. Its counts were 18,631, 18,627 and
18,644 after the first three (the stage had left 18,565), and the run was
stopped there: on these global routes the router no longer converges, so
more passes are not the way to close routing. ``signoff run --only
routing`` on ``route_eco2.odb`` itself lists 17,855, as on the final
database.

Trial: the north-east square at half density
--------------------------------------------

One trial in this session ran the placement stage with one more partial
blockage at the street sections' 50% density, over x = 2,240 to 2,473,
y = 1,000 to 1,250 um (east of M1's halo, from 130 um below M1 to 120 um
above its lower edge), then repair, detailed placement, the tree and the
first global route, each with the flow's scripts and four threads, in a
folder of its own; the flow's files were not changed.

================================ =================== ===================
figure, after the first global   run 24 (run 21's    trial
route                            route)
================================ =================== ===================
row fill in the square's 50 um   65% to 84%          30% to 57% (80% in
squares, after the tree                              the row above it)
global routing overflow          2,097 (met4 1,578)  3,593 (met4 2,574)
overflow listed at x = 2,000 to  234                 42
2,500 um, y = 1,000 to 1,250 um
overflow listed west of x = 750  1,383               3,289
um
setup at ss after the tree       -1.127 ns (33       -1.522 ns (14
(placement parasitics)           endpoints)          endpoints)
================================ =================== ===================

The square emptied and its overflow nearly went, but the placer laid the
units out afresh, and the west end (the south street's west end, the
strip beside V0 and the north street's west end) overflowed by more than
twice as much (the congestion reports' cells, summed by 250 um square). As with run 19's corridor trials, a density limit in one place moved
the congestion rather than removing it; the trial is not taken into the
flow.

ECO
---

The ECO ran on run 24's final database: 98 cells added (88 by the
command's count, 10 of them diodes), none moved, 4 base gates resized,
143 nets routed again, 22 of them held to their pins, and SIGNOFF OPEN
for ``pcc_eco`` with 23 checks passed. Setup at ss misses by 1.356 ns on
68 endpoints (TNS -22.1 ns) on the patch's path from ``previous[5]``;
hold misses at tt by 0.010 ns and at ff by 0.024 ns through two of the
patch's gates, where the base passes; the new registers' shift setup from
``rst_core_n`` misses by 0.623 ns. Its figures are in the ECO note.

Own checks
----------

On the final database: scan shift through 17 chains (7,483 flops, 123
lockup latches), utilization (48.61% of the rows placed), ``clk_dec``
insertion (2.942 ns), pass-through (two stages on all 133 bits) and
four-state all pass, each with its self-test failing as it must.

The layout picture (``runs/pcc_routed_run24.png``) is of run 24's GDS. The
congestion picture of run 22 stands for run 24, whose global routes are
the same.
