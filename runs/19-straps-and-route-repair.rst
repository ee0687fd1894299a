Run 19: met4 straps every 80 um, and repair against the global routes
=====================================================================

Run 18 left 6,603 cells of global-routing overflow after the tree, and
its trial T7 had shown that halving the main met4 straps once more lowers
that to 6,274 on the same placement. Run 19 takes T7 through detailed
routing and sign-off. It also tried, and took out again, a stage that
repairs timing and inserts antenna diodes against the global routes.

Fix
---

The main met4 straps alternate every 80 um instead of 40 um (commit
``563cdab``). The gap straps now start half a gap step from the core edge,
so that they stay clear of the main straps at any pitch. Until now they
started an eighth of the main pitch from it, which is the same 10 um with
straps every 40 um, but at 80 um would have put a gap strap on a main
one. The floorplan check still finds VDD and VSS
straps in every gap and under every south macro. The flow's own grid
analysis at ss gave 2.13% on VDD and 1.93% on VSS for this grid (trial
T7), against 1.83% and 1.60% for run 18's. Sign-off's figures are below.

The placement, repair and tree are run 17's exactly: the tree stage gave
the same setup figure (-1.127 ns, 33 endpoints) and the same scan order.

Run 19
------

Run 19 is the flow of commit ``98b9797`` (its stages are those of
``563cdab`` and ``86c7302``), with 100 global-routing rounds and six
detailed-routing passes on 14 threads. ``make signoff-run``, ``make
signoff-own``, ``make handoff`` and the ECO ran on its final database.

::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum
    number of times the total overflow can be increased.
    route: global routing overflow 6274
    [INFO DRT-0199]   Number of violations = 85445.
    [INFO DRT-0199]   Number of violations = 55481.
    [INFO DRT-0199]   Number of violations = 53725.
    [INFO DRT-0199]   Number of violations = 31086.
    [INFO DRT-0199]   Number of violations = 23981.
    [INFO DRT-0199]   Number of violations = 21618.
    droute: 1222 nets break an antenna rule after detailed routing
    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

The global router stopped by itself after 79 of its 100 rounds.

================================ =================== ===================
figure                           run 18              run 19
================================ =================== ===================
global routing overflow after    6,603 (met4 4,284)  6,274 (met4 3,976)
the tree, 100 rounds
global routing wire              6.97 m              6.88 m
router, first pass               92,919              85,445
router, sixth pass               25,390              21,618
command's routing listing        23,313, of them     20,801, of them
                                 17,736 shorts       16,407 shorts
                                 (9,317 on met5)     (7,357 on met5)
DRC markers                      5,133 in 18 rules   4,117 in 19 rules
                                 (m5.2 2,609, m1.2   (m5.2 1,886, m1.2
                                 1,106)              894)
LVS                              240 shorts, 967     181 shorts, 959
                                 wires at the SRAMs' wires at the SRAMs'
                                 inner met2          inner met2
antenna nets                     1,177               1,222
setup, func, ss                  -9.406 ns (800      -7.763 ns (810
                                 endpoints, 688 ns)  endpoints, 741.5 ns)
hold, func, ss / tt / ff         -0.938 / -0.678 /   -0.991 / -0.717 /
                                 -0.391 ns           -0.401 ns
removal, func, ss / tt / ff      passes / -0.068 /   -0.363 / -0.316 /
                                 -0.024 ns           -0.154 ns
shift, ss                        setup -1.266 ns,    setup -1.131 ns,
                                 recovery -0.969 ns  recovery -1.751 ns
port skew at ss, clk_core /      0.785 / 0.511 ns    1.017 / 0.374 ns
clk_dec                                              (clk_core 0.534 ns at
                                                     tt)
clock slew, tt                   650 ps on 81 pins   596 ps on 87 pins
slew and capacitance pins, ss    5,504 and 84        5,081 and 85
clk_dec insertion (own check)    4.150 ns            3.816 ns
static drop VDD / VSS            0.64% / 0.58%       0.68% / 0.65%
power (workload, tt)             153.1 mW            152.7 mW
wire length (sign-off)           5.05 m              4.99 m
================================ =================== ===================

Routing, DRC and LVS improved in every count. The timing figures moved
both ways, because each rests on which nets the unfinished route
lengthened. The worst setup path now runs from engine 1's far-read
register ``second_data[26]`` in the north street to the bin processor's
``imag_carry_row[22]``, through an ``xor2_4`` that drives 491 fF of
lengthened wire (3.26 ns at ss). The worst hold
path is still run 17's, from ``power_shift[3]`` to the power update's
``scale_select[0]``. Removal now misses at ss too, on 25 of the power
update's reset pins, fed from the core reset synchronizer across the
north-east corner. The ``clk_dec`` tree met its port skew bar at ss, and
its insertion came down from 4.150 to 3.816 ns. ``clk_core`` port skew
grew to 1.017 ns at ss, the worst being ``smooth[3]`` at 6.931 ns against
a mean of 5.914 ns. The command's slew report lists no SRAM address or
mask pin at any corner.

Own checks
----------

On the final database: scan shift through 17 chains (7,483 flops, 123
lockup latches), utilization (35.78% of the rows, 46.10% at freeze),
pass-through (two stages on all 133 bits) and four-state (no control
output unknown) pass, each with its self-test failing as it must. The
clk_dec insertion check fails at 3.816 ns.
Hand-off and ECO
----------------

``make handoff`` wrote all 13 views of ``pcc`` from run 19's final
database, and ``make handoff-selftest`` rejected its bad SPEF. The ECO
stage laid the ADAPT[15:12] change onto run 19's routed database::

    cells added: 134 (4 registers)
    base cells moved: 0 of 207944 compared
    antenna diodes added: 49
    nets routed again: 131, and 0 untouched nets after DRT-1231
    detailed route: 2 runs to iteration 1, 691 s, 563 s

``make signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` (23 passed, the
base's seven classes open, 85 cells added by the command's count and none
moved). ``make signoff-own-eco`` passed scan shift (7,487 flops),
pass-through and four-state and failed the clk_dec insertion at 3.818 ns,
and ``make handoff-eco`` wrote all 13 views of ``pcc_eco``. The ECO's
figures are in the ECO note ("Threshold ECO (revision pcc_eco)", section
"Results on the run-19 base").

Trials
------

Three trials moved cells rather than straps. Each ran the flow of commit
``bbdd137`` with one change in a worktree of its own, at four threads,
from synthesis to global routing of the tree's database with 30 rounds,
against trial T6's 11,885 (run 18's flow on run 17's placement).

In run 18 engine 1 (1,738 registers) filled the strip between W1's east
end and the core edge, 307 um wide with the corridor, and spilled into the
north street and the corridor, while engine 0 had the 630 um opening. T9
and T10 move W1 west by 100 and 150 um to widen that strip, and T11 adds
a partial blockage at 30% density over the corridor to T10, to keep the
pass-through's tracks free.

============================================ ======== ========= ==============
trial                                        overflow wire      setup after
                                                                the tree, ss
============================================ ======== ========= ==============
T6 (reference, run 18's placement)           11,885   6.90 m    -1.127 ns
T9: W1 centred at x = 1,688.67 um            27,757   7.77 m    -1.383 ns
T10: W1 centred at x = 1,638.67 um           21,291   7.87 m    -1.943 ns
T11: T10 and the corridor at 30% density     17,646   7.34 m    -1.955 ns
============================================ ======== ========= ==============

Each placed every unit afresh, and each lost more than it gained. In T10
engine 1 did take the wider strip (its registers' median moved from y =
955 to 821 um), but the bin processor's weight update left the north
street for the north-east corner beside the power update, and the wire
grew by 14%. T11's corridor blockage pushed the cells west, where the
squares over W0 and V0 took most of its overflow. None of the three went
into the flow, and W1 stays where run 17 put it.
Repair against the global routes, stopped
-----------------------------------------

Until this run the flow repaired timing and inserted antenna diodes after
global routing only when the routes did not overflow, and they always
did. Read back from run 18's database, the global routes gave -6.482 ns of
setup at ss on 686 endpoints and -0.615 ns of hold at ff on 117, where the
tree's placement estimate had given -1.127 ns and +0.050 ns. Run 17 had
tried the routing stage's own repair under the overflow, and
``repair_design`` made no progress in 45 minutes, because inside the
routing process every update of a changed net went back into the
congested rip-up rounds. Read back from the database, the router takes
only the changed nets again, and the repair ran in minutes.

A stage of its own, ``route_repair`` (commits ``ff0df17`` and
``e866e25``), did this on run 19's global routes: ``repair_design``,
setup repair with ``-repair_tns 100``, hold repair, legalization with a
reach of 600 um (the default search gave up on six new buffers), the
changed nets routed again, then five rounds of antenna repair with the
macros closed (open, the repair's legalizer had tried to place R, W0 and
M1). It took 1,316 s::

    [INFO RSZ-0034] Found 1252 slew violations.
    [INFO RSZ-0038] Inserted 349 buffers in 614 nets.
    [INFO RSZ-0094] Found 757 endpoints with setup violations.
        final |  41 | 1784 | 270 | 1 | 421 | +0.3% | -2.082 | -78.0 | -43.4 | 67 | ref_ready$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 283 hold buffers.
    [INFO GRT-0012] Found 1956 antenna violations.
    [INFO GRT-0015] Inserted 4200 diodes.
    ...
    [INFO GRT-0012] Found 101 antenna violations.
    [INFO GRT-0015] Inserted 537 diodes.

Against the global routes it left setup at -2.490 ns on 159 endpoints at
ss and hold at -0.074 ns on 23 at ff, with 8,814 diodes. The detailed
router, though, found 152,907 violations after its first pass and 127,046
after its second, against run 18's 92,919 and 61,497, and each pass took
13 minutes instead of 7. Read back from the database, the global router
does not count the routes that it did not make: in a trial of the same
steps on run 18's routes, its report after routing the changed nets again
gave a demand of 105,020 for the whole die (9.27%), against 737,564 from
the full route. Every changed net, 5,789 after the first antenna round of
that trial alone, therefore went straight through the congested squares. The run was stopped after the second pass, the
stage was taken out again (commit ``98b9797``), and run 19 was routed
from its global routes as run 18 was. A repair that serves this layout
must route the changed nets with the others' usage counted, for example a
full global route after the repair.

Trial T12 then repaired run 19's own global routes the same way (timing
only, no antenna diodes), and afterwards routed every net again from
scratch with the others' usage counted, 100 rounds as in the flow. The
repair took 1,003 s and the new route another 44 minutes on a loaded
machine::

    T12 repaired 1003 s
    T12 full reroute overflow 6048 after 3623 s

============================== ================== ==================
figure, global routes          run 19             T12
============================== ================== ==================
overflow                       6,274              6,048
setup at ss, estimate          -5.805 ns (733     -2.273 ns (196
                               endpoints)         endpoints)
hold at ff, estimate           -0.524 ns (233     -0.085 ns (25
                               endpoints)         endpoints)
============================== ================== ==================

A full route after the repair did not raise the overflow and kept most of
the repair's gain, so a repair stage followed by a second full global
route is the next change to the flow.

T12's global routes went on to detailed routing outside the flow, on 12
threads without antenna repair, and gave 86,022, 56,843, 55,348 and
32,920 violations after its first four passes, against run 19's 85,445,
55,481, 53,725 and 31,086. The run was still going when this record was
written, so its last passes and its sign-off figures are not known.

Where the overflow stays
------------------------

The map of the global router's overflow has run 18's shape: the north
street from x = 1,700 um to the corridor (the squares beside the corridor
at y = 1,100 um hold 301, 195 and 97), over M1, and the south street's
west end with the squares over V0 and W0's south face (about 100 a square
at y = 600 um). In run 18's global routes 87 nets ran north-south over V0
on met4, where the macro leaves no capacity. Most of them join two points
of the south street itself, between the rotator and the window's read
multiplexers at the west end (x = 200 to 600 um) and V1's read registers
and the front end near x = 1,000 um, and were sent round the full street
over the macro.

Not run
-------

One ``make signoff`` in one command: the parts ran by their own targets.
The repair against the global routes was stopped after two detailed-routing
passes, so its sign-off figures are not known. Timing repair and antenna
repair after routing, and a post-route ECO round, are still not in the
flow.

The routed layout is ``pcc_routed_run19.png`` and the placed layout with
the overflowing squares of global routing in red is
``pcc_congestion_run19.png``, both beside this record.
