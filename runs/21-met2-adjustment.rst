Run 21: met2 at the platform's global-routing adjustment
========================================================

Run 20's detailed router left 7,999 of its 8,006 met5 markers over the
macros, where the global router had sent nets north-south with no
vertical layer left, and trial T13 (run 20's record) traced that to the
0.35 of met2 that the flow held back from global routing. Run 21 holds
back the sky130hd platform's own 0.20 on met2 and takes the block
through detailed routing and sign-off.

Fix
---

``route_adjustments`` in ``flow/settings.tcl``: met2 0.20 instead of 0.35,
met1, met3, met4 and met5 unchanged (commit ``738a5f1``). The
``route_repair`` stage also legalizes with the tie cells' padding now
(commit ``a78e950``), which run 20 lacked.

Run 21
------

Run 21 is the flow of commit ``82ff073``, built from synthesis in a
worktree of its own at four threads (its tree database equals run 20's:
the same netlist and the same tree stage report), with 100 global-routing
rounds, the repair and second route, and six detailed-routing passes on 14
threads. ``make signoff-run``, ``make signoff-own``, ``make handoff``,
``make handoff-selftest`` and the ECO ran on its final database::

    route: global routing overflow 2097
    timing: slow max clk_core wns -10.162 tns -659.733 failing 727
        final |  44 | 1297 | 197 | 2 | 224 | +0.2% | -1.207 | -53.5 | -8.3 | 19 | ref_ready$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 332 hold buffers.
    route_repair: global routing overflow 2373
    timing: slow max clk_core wns -8.100 tns -231.714 failing 223
    [INFO DRT-0199]   Number of violations = 82376.
    [INFO DRT-0199]   Number of violations = 56840.
    [INFO DRT-0199]   Number of violations = 53251.
    [INFO DRT-0199]   Number of violations = 28962.
    [INFO DRT-0199]   Number of violations = 19863.
    [INFO DRT-0199]   Number of violations = 16324.
    droute: 1198 nets break an antenna rule after detailed routing
    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

The first global route repeats trial T13 A exactly (2,097 cells). The
stages took 2,000 s (route), 2,653 s (repair and second route) and 3,355 s
(detailed route).

================================ =================== ===================
figure                           run 20              run 21
================================ =================== ===================
global routing overflow, first   6,274               2,097 (met4 1,578)
route
global routing overflow, second  6,048 (met4 3,907)  2,373 (met4 1,683)
route
router, first / fourth / sixth   85,970 / 32,301 /   82,376 / 28,962 /
pass                             23,072              16,324
router markers on met5 over a    7,999               2,879
macro, sixth pass
command's routing listing        21,994, of them     15,713, of them
                                 16,861 shorts       11,829 shorts
                                 (7,845 on met5)     (2,501 on met5)
DRC markers                      4,553 in 18 rules   3,271 in 17 rules
                                 (m5.2 2,158, m1.2   (m1.2 1,484, m5.2
                                 1,121)              725, m2.2 503)
LVS                              195 shorts, 883     272 shorts, 238
                                 wires at the SRAMs' wires at the SRAMs'
                                 inner met2          inner met2
antenna nets                     1,256               1,198
setup, func, ss                  -2.340 ns (234      -8.575 ns (310
                                 endpoints, 124.5    endpoints, 325.2 ns)
                                 ns)
setup, func, tt / ff             +1.727 / +3.205 ns  +1.136 / +3.094 ns
hold, func, ss / tt / ff         +0.039 / -0.001 /   -0.050 / -0.136 /
                                 -0.031 ns           -0.073 ns (2, 22 and
                                                     21 endpoints)
removal, func                    passes              passes
shift, ss                        setup -0.390 ns,    setup -0.438 ns,
                                 recovery -0.520 ns  recovery -0.718 ns
                                                     (288)
port skew at ss, clk_core /      0.824 / 0.544 ns    1.091 / 0.213 ns
clk_dec                                              (clk_core 0.577 ns at
                                                     tt)
clock slew, tt                   645 ps on 68 pins   589 ps on 76 pins
slew and capacitance pins, ss    1,529 and 23        1,762 and 45
clk_dec insertion (own check)    4.031 ns            4.580 ns
static drop VDD / VSS            0.69% / 0.67%       0.69% / 0.66%
power (workload, tt)             154.4 mW            154.0 mW
cell area                        691,856 um2         688,933 um2
wire length (sign-off)           5.06 m              5.12 m
================================ =================== ===================

Routing improved as T13 had shown: the detailed router ended 29% below
run 20 (16,324 against 23,072) and 24% below run 19, its met5 markers over
the macros fell from 7,999 to 2,879, the command's routing listing from
21,994 to 15,713 and DRC from 4,553 to 3,271 markers. The SRAM-edge faults
of LVS fell from 883 to 238, while the shorts rose from 195 to 272.

What is left lies in two places (markers of the router's listing, which
stops at 10,000 shorts, in 100 um squares): the north street's east end
at the corridor, x = 2,200 to 2,400 um and y = 1,000 to 1,300 um, with
about 4,300 markers in six squares, and the north-east corner above it
(about 1,100); and the south-west, over V0 and along the south street's
west end (about 4,200), as before.

Timing went back: setup at ss misses by 8.575 ns on 310 endpoints. The
worst path runs from engine 1's far-read register ``second_data[28]``
through a ``nor2_4`` and an ``o21bai_4`` that each drive about 420 fF
(3.0 and 3.1 ns at ss) to the bin processor's ``real_sum_row[19]``. The
stage's second full global route gave those nets long detours after the
repair had run: its own estimate read -8.100 ns on the bin processor's
product rows after the second route, against -1.207 ns at the end of the
repair. In run 20 the second route happened to leave -2.273 ns. Hold at
tt and ff and the clk_core port skew are worse for the same reason,
clk_dec port skew now passes, and clk_dec insertion reads 4.580 ns.

Own checks
----------

On the final database: scan shift through 17 chains (7,483 flops, 123
lockup latches), utilization, pass-through (two stages on all 133 bits)
and four-state pass, each with its self-test failing as it must. The
clk_dec insertion check fails at 4.580 ns (``pt_credit_out[3]``; the
earliest pin at 3.881 ns).

Hand-off and ECO
----------------

``make handoff`` wrote the 13 views of ``pcc`` from run 21's final
database, and ``make handoff-selftest`` rejected its bad SPEF. The ECO
stage passed its placement check on this base (the padding of commit
``a78e950``); its figures are in the ECO note.

Trials
------

T16: a second repair after the second global route. On run 21's
``route_repair`` database, read back, ``repair_design`` inserted 128
buffers in 138 nets; setup repair then stopped inside the incremental
global router::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (130, 147) usage=65535 limit=3200

The usage of 65,535 is an unsigned count run below zero, and the same
steps on the first route's database (run 20's stage, trial T12) ran
through, so the router's incremental mode on a database whose guides
came from a full route after ``grt::clear_route_guides`` is suspect. Not
taken further in this session.

Route ECO on the detailed routes. A stage that extracts the detailed
routes, turns hold cells on failing setup paths into buffers where hold
allows, repairs hold, legalizes only the new cells and routes the changed
nets again was tried on run 20's detailed routes (outside the flow).
Extracted in a process of its own and read back as SPEF, OpenRCX gave
-2.178 ns of setup at ss (144 endpoints) and -0.041 ns of hold at ff (23),
against the command's -2.340 and -0.031 ns. 23 hold cells became
``buf_2``, hold repair added 127 cells and 297 nets were routed again.
Extraction in the same process as the router had first stopped the
router on a wire that the extractor rewrote (DRT-1010), and the detailed
router then stopped on a pin of an untouched net (DRT-1231,
``u_front_end.step_held[2]/RESET_B``), which the ECO stage already meets
and handles by routing that net again. The stage is not in the flow yet.

Not run
-------

One ``make signoff`` in one command: the parts ran by their own targets.

The routed layout is ``pcc_routed_run21.png`` and the placed layout with
the overflowing squares of the second global route in red is
``pcc_congestion_run21.png``, both beside this record.
