Run 22: a route ECO stage on the detailed routes
================================================

Run 21 lost setup to its second full global route, which the repair
before it could not see: engine 1's far-read path to the bin processor
went from -1.207 ns by the repair's estimate to -8.575 ns extracted, and
hold missed at ss, tt and ff. Run 22 tries a repair after that route,
finds the incremental global router stopping on it, and instead adds a
``route_eco`` stage after detailed routing that repairs against the
extracted routes as an ECO.

Attempts at a repair after the second global route
--------------------------------------------------

A1 (commit ``5d441b8``): a second repair in the ``route_repair`` process
right after the second full global route, on the incremental router.
``repair_design`` inserted 141 buffers in 141 nets and took the estimate
from -8.100 to -5.036 ns; setup repair then stopped inside the router::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (194, 73) usage=65535 limit=2200

T17: the same with ``-critical_nets_percentage 10`` on the second full
route. The route and the timing after it were identical to A1's to the
last digit (overflow 2,373, -8.100 ns); the option changed nothing here.
Stopped after the route.

A2: the second repair as a stage of its own on the read-back
``route_repair`` database, with the macros closed throughout (the stage's
first repair opens and closes them round the legalizer). 130 buffers in
138 nets, then::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (97, 210) usage=65535 limit=3200

A3: the second full global route in a process of its own (stage
``reroute``), in case the router's state after the incremental session
had marred it. The route is the same as in the repair's process: overflow
2,373, wire length 6,859,020 um, setup estimate -8.100 ns. The stage
stays, since it splits a 55-minute stage in two that restart on their own.

Why the second route hurts: the three nets of run 21's worst path that
drive about 420 fF each have compact guides after the first global route
(``_36460_``: pins 150 um apart, guides within 152 x 62 um) and guides
across 780 x 462 um after the second (up to the north edge and the
west edge), while a count of guides in connected groups finds no net
whose guides fall apart (0 of 65,517 on ``route_repair``, 0 of 64,613 on
``route``). The router takes those detours to lower the overflow in the
north street west of the corridor. The cause of the usage of 65,535 (a
count run below zero) inside the incremental router was not found; the
resizer's buffering on these nets' global routes also stopped, with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_engine1.u_far_read1.second_data\[28\]$_DFF_P_/Q' ... found route to 1 pins, expected 3

The route_eco stage
-------------------

``flow/route_eco_extract.tcl`` extracts the detailed routes in a process
of its own and writes SPEF (extraction in the router's process rewrites
the router's patches, DRT-1010, run 21's record). ``flow/route_eco.tcl``
then, on the same detailed routes with that SPEF at ss, tt and ff:

1. puts a ``buf_16`` beside every driver whose output fails setup with a
   slew over 1.5 ns at ss, so that the driver keeps only a stub and the
   buffer drives the detoured net (the resizer's buffering stopped on
   these nets, above, and ``insert_buffer`` crashed in its name
   generation);
2. turns hold cells on failing setup paths into ``buf_2`` where hold at
   every corner keeps its margin;
3. repairs setup by sizing and pin swaps only, and hold with the
   resizer's hold buffers, against ss, tt and ff: the earlier stages
   repair against ss and ff alone, while sign-off checks tt too, and run
   21 missed hold at tt by 0.136 ns;
4. legalizes the new and resized cells with every other cell locked;
5. destroys the wires of every net of a new, resized or moved cell and
   routes them again, globally and then in six detailed-routing passes,
   routing again any net whose pin the router finds no access point for
   (DRT-1231).

Trials on run 21's detailed routes, each checked with ``signoff run
--only routing,slack`` on the stage's database (no fill; run 21's own
detailed routes give the same 15,713 router violations there as its final
database):

================================ ========== ========== ========== ==========
figure                           run 21     R1: two    R2: six    R3: R2 and
                                 droute     passes     passes     long-wire
                                                                  buffers
================================ ========== ========== ========== ==========
cells added / resized / moved    -          265 / 384  265 / 384  271 / 340
                                            / 239      / 239      / 232
nets routed again                -          1,443      1,443      1,367
setup, func, ss                  -8.575 ns  -4.542 ns  -4.530 ns  -2.315 ns
failing endpoints, ss            310        166        172        265
TNS, ss                          -325.2 ns  -69.1 ns   -70.1 ns   -142.0 ns
hold, func, ss / tt / ff         -0.050 /   +0.179 /   +0.187 /   +0.179 /
                                 -0.136 /   +0.088 /   +0.086 /   +0.088 /
                                 -0.073 ns  +0.032 ns  +0.034 ns  +0.033 ns
setup, shift, ss                 -0.718 ns  -0.395 ns  -0.390 ns  -0.385 ns
router violations (command)      15,713     19,933     14,115     13,384
================================ ========== ========== ========== ==========

Two detailed-routing passes left the re-routed nets' violations in place;
six passes, the same number as the droute stage, left fewer violations
than the base, since the later passes also work on the base's markers
near the changed nets. R2's worst path still runs through the
``o21bai_4`` that drives 424 fF at ss. R3 put buffers beside 11 such
drivers, among them that ``o21bai_4`` and the ``nor2_4`` before it. Its
worst path is a different one: from engine 1's far-read register
``first_data[19]`` through a chain of seven repeaters, each driving 160
to 515 fF, to the subtractor's ``shifted_real[1]``. 265 of 16,142
endpoints miss at ss, by 142 ns in all, more than in R2 (172 and 70.1
ns), while the stage's hold repair put in 260 buffers against R2's 123;
which paths lost the slack was not examined. Shift mode misses setup by
0.385 ns (12 endpoints) and recovery by 0.259 ns (231) from
``rst_core_n``.

Run 22
------

Run 22 is the flow of commit ``f158e67`` with the long-wire step of
the route ECO stage (commit ``07e0464``), rebuilt from the route stage
on run 21's databases (synthesis to the global route are unchanged and
their stamps matched), at four threads and 14 for detailed routing::

    timing: slow max clk_core wns -1.280 tns -16.955 failing 72          (route_repair, estimate)
    reroute: global routing overflow 2373
    timing: slow max clk_core wns -8.100 tns -231.714 failing 223        (reroute, estimate)
    [INFO DRT-0199]   Number of violations = 82376.
    [INFO DRT-0199]   Number of violations = 16324.
    droute: 1198 nets break an antenna rule after detailed routing
    timing: slow max clk_core wns -7.465 tns -217.765 failing 182        (route_eco, extracted)
    timing: typ min clk_core wns -0.122 tns -0.857 failing 25
    timing: fast min clk_core wns -0.248 tns -6.087 failing 98
    route_eco: 11 detoured nets on failing setup paths buffered at their drivers
        final |  0 | 413 |  0 |  0 | 170 | +0.1% | -1.678 | -32.1 | -7.0 | 17 | ref_ready$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 260 hold buffers.
    route_eco: 271 cells added, 340 resized, 232 moved
    route_eco: 1367 nets routed again
    route_eco: DRT-1231 on u_front_end.step_held\[2\]$_DFF_PN0_/RESET_B, wires of net3019 destroyed
    route_eco: 28558 violations left by the router
    route_eco: 1210 nets break an antenna rule after the ECO's routing

The detailed router repeated run 21's passes exactly (82,376 to 16,324),
and the route ECO stage repeated trial R3 line for line. The router's own
count after the ECO (28,558) is taken on a restart, which counts the
loaded routes afresh; the command's listing is the figure that counts.
The stages took 916 s (repair), 2,064 s (second global route), 3,466 s
(detailed route) and 2,501 s (route ECO, extraction included).

``make signoff-run`` on the final database::

    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

================================ =================== ===================
figure                           run 21              run 22
================================ =================== ===================
global routing overflow, first   2,097 / 2,373       2,097 / 2,373 (the
/ second route                                       same routes)
router, sixth pass of droute     16,324              16,324
command's routing listing        15,713, of them     13,384, of them
                                 11,829 shorts       10,315 shorts
                                 (2,501 on met5)     (2,476 on met5)
DRC markers                      3,271 in 17 rules   2,619 in 15 rules
                                 (m1.2 1,484, m5.2   (m1.2 999, m5.2 669,
                                 725, m2.2 503)      m2.2 421, m3.2 304)
LVS                              272 shorts, 238     172 shorts, 246
                                 wires at the SRAMs' wires at the SRAMs'
                                 inner met2          inner met2
antenna nets                     1,198               1,210
setup, func, ss                  -8.575 ns (310      -2.315 ns (265
                                 endpoints, 325.2    endpoints, 142 ns)
                                 ns)
setup, func, tt / ff             +1.136 / +3.094 ns  +1.679 / +3.160 ns
hold, func, ss / tt / ff         -0.050 / -0.136 /   +0.179 / +0.088 /
                                 -0.073 ns           +0.033 ns
removal, func                    passes              passes
shift, ss                        setup -0.438 ns,    setup -0.385 ns
                                 recovery -0.718 ns  (12), recovery
                                 (288)               -0.259 ns (231)
port skew at ss, clk_core        1.091 ns            1.102 ns (0.584 ns
                                                     at tt)
clock slew, tt                   589 ps on 76 pins   587 ps on 77 pins
slew and capacitance pins, ss    1,762 and 45        1,775 and 41
clk_dec insertion (own check)    4.580 ns            4.595 ns
static drop VDD / VSS            0.69% / 0.66%       0.69% / 0.66%
power (workload, tt)             154.0 mW            154.2 mW
cell area                        688,933 um2         693,642 um2
wire length (sign-off)           5.12 m              5.12 m
================================ =================== ===================

The route ECO stage closed hold at every corner and took setup at ss from
-8.575 to -2.315 ns, and its six routing passes left fewer violations
than the base: the command's listing fell from 15,713 to 13,384, DRC
from 3,271 to 2,619 markers and LVS shorts from 272 to 172. The antenna
count rose by 12 nets, since the stage adds no diodes. Setup at ss still
misses on 265 endpoints, and the slew misses at ss stay on nets that the
unfinished route lengthened.

clk_dec insertion: on R1's extracted routes (run 21's detailed routes
after the stage, whose clock nets the stage does not touch), the
``clk_dec`` port buffer drives 947 fF and the first delay buffer of the
port-register branch 632 fF at ss, 0.97 and 1.22 ns of the 4.15 ns to
``u_passthrough.entry_valid``. The port buffer sits 21 um below the port
at the north edge; its net reaches the first delay buffer 250 um south
and the tree's root 770 um south (about 840 um of tree between the three
pins), and the delay buffers and the branch's root step down the
corridor about 250 um apart. 947 and 632 fF are several times what
those lengths need, so most of the insertion delay is the router's
detour through the congested squares at the corridor.

Own checks
----------

On the final database: scan shift through 17 chains (7,483 flops, 123
lockup latches), utilization, pass-through (two stages on all 133 bits)
and four-state pass, each with its self-test failing as it must. The
clk_dec insertion check fails at 4.595 ns.

Hand-off and ECO
----------------

``make handoff`` wrote the 13 views of ``pcc`` from run 22's final
database, and ``make handoff-selftest`` rejected its bad SPEF. The ECO ran
on this base: 126 cells added (4 registers, 41 diodes; 85 by the
command's count), none moved, 131 nets routed again, and ``make
signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` (23 passed) with
setup at ss -2.934 ns through the patch's own gates; the ECO note has its
figures.

Not run
-------

After run 22, commit ``3133e05`` corrected the comment in
``flow/reroute.tcl`` that had given the split guides as the reason for
the stage (A3 found the route unchanged). The stage hashes its script, so
a rebuild from that commit reruns the flow from ``reroute``; run 22's
databases come from commit ``07e0464``.

One ``make signoff`` in one command: the parts ran by their own targets.

The routed layout is ``pcc_routed_run22.png`` and the placed layout with
the overflowing squares of the second global route in red is
``pcc_congestion_run22.png`` (the same squares as run 21's), both beside
this record.
