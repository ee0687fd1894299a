Run 20: repair against the global routes, then a second full global route
=========================================================================

Run 19 left the timing unrepaired after global routing: read back from its
global routes, setup at ss stood at -5.805 ns on 733 endpoints and hold at
ff at -0.524 ns on 233, where the tree's placement estimate had given
-1.127 ns and +0.050 ns. Its trial T12 showed a repair against those
routes followed by a second full global route. Run 20 takes that pair of
steps into the flow and through detailed routing and sign-off.

Fix
---

A stage of its own, ``route_repair`` (commit ``4241f7e``), between the
global route and the detailed route:

- it loads the route stage's database with its global routes, and
  ``estimate_parasitics -global_routing`` reads them;
- ``repair_design``, setup repair with ``-repair_tns 100`` and hold
  repair, inside ``global_route -start_incremental``;
- legalization with the macros closed and a reach of 600 um;
- ``global_route -end_incremental``, then every guide dropped
  (``grt::clear_route_guides``) and a full global route of 100 rounds, in
  which every net's usage counts again;
- the same reports as the route stage, under ``route_repair_*``.

``flow/droute.tcl`` loads this stage's database. Its antenna repair, which
ran only on a clean route and so never ran, is gone; the stage still
checks antennas on the detailed routes and reports them.

Run 20
------

Run 20 is the flow of commit ``4241f7e``: run 19's database up to the
global route (the stamps of every earlier stage matched), then the new
stage, six detailed-routing passes on 14 threads, fill and GDS. ``make
signoff-run``, ``make signoff-own``, ``make handoff`` and ``make
handoff-selftest`` ran on its final database. The repair took about 16
minutes and the second route about 46, 3,732 s in all::

    timing: slow max clk_core wns -5.805 tns -590.886 failing 733
    timing: fast min clk_core wns -0.524 tns -28.025 failing 233
    [INFO RSZ-0038] Inserted 349 buffers in 614 nets.
    [INFO RSZ-0094] Found 757 endpoints with setup violations.
        final |  41 | 1784 | 270 | 1 | 421 | +0.3% | -2.082 | -78.0 | -43.4 | 67 | ref_ready$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 283 hold buffers.
    max displacement          356.8 u
    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum
    number of times the total overflow can be increased.
    route_repair: global routing overflow 6048
    timing: slow max clk_core wns -2.273 tns -101.011 failing 196
    timing: fast min clk_core wns -0.085 tns -0.556 failing 25
    [INFO DRT-0199]   Number of violations = 85970.
    [INFO DRT-0199]   Number of violations = 56684.
    [INFO DRT-0199]   Number of violations = 54480.
    [INFO DRT-0199]   Number of violations = 32301.
    [INFO DRT-0199]   Number of violations = 25587.
    [INFO DRT-0199]   Number of violations = 23072.
    droute: 1256 nets break an antenna rule after detailed routing
    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

The repair and the second route repeat trial T12 exactly (6,048 cells of
overflow, -2.273 ns by the estimate). The second route stopped by itself
after 87 of its 100 rounds.

================================ =================== ===================
figure                           run 19              run 20
================================ =================== ===================
global routing overflow, last    6,274 (met4 3,976)  6,048 (met4 3,907)
global route
global routing wire              6.88 m              6.96 m
router, first pass               85,445              85,970
router, sixth pass               21,618              23,072
command's routing listing        20,801, of them     21,994, of them
                                 16,407 shorts       16,861 shorts
                                 (7,357 on met5)     (7,845 on met5)
DRC markers                      4,117 in 19 rules   4,553 in 18 rules
                                 (m5.2 1,886, m1.2   (m5.2 2,158, m1.2
                                 894)                1,121)
LVS                              181 shorts, 959     195 shorts, 883
                                 wires at the SRAMs' wires at the SRAMs'
                                 inner met2          inner met2
antenna nets                     1,222               1,256
setup, func, ss                  -7.763 ns (810      -2.340 ns (234
                                 endpoints, 741.5    endpoints, 124.5 ns)
                                 ns)
setup, func, tt / ff             +1.339 / +3.219 ns  +1.727 / +3.205 ns
hold, func, ss / tt / ff         -0.991 / -0.717 /   +0.039 / -0.001 /
                                 -0.401 ns           -0.031 ns (1 and 13
                                                     endpoints)
removal, func, ss / tt / ff      -0.363 / -0.316 /   pass (+0.386 /
                                 -0.154 ns           +0.194 / +0.120 ns)
shift, ss                        setup -1.131 ns,    setup -0.390 ns (12
                                 recovery -1.751 ns  endpoints), recovery
                                                     -0.520 ns (211)
port skew at ss, clk_core /      1.017 / 0.374 ns    0.824 / 0.544 ns
clk_dec                          (clk_core 0.534 ns  (both within 0.5 ns
                                 at tt)              at tt and ff)
clock slew, tt                   596 ps on 87 pins   645 ps on 68 pins
slew and capacitance pins, ss    5,081 and 85        1,529 and 23
clk_dec insertion (own check)    3.816 ns            4.031 ns
static drop VDD / VSS            0.68% / 0.65%       0.69% / 0.67%
power (workload, tt)             152.7 mW            154.4 mW
cell area                        668,039 um2         691,856 um2
wire length (sign-off)           4.99 m              5.06 m
================================ =================== ===================

The repair did what it was for: the extracted setup miss at ss fell from
-7.763 to -2.340 ns and from 810 to 234 endpoints, hold passes at ss and
misses by 1 ps at tt and 31 ps at ff, removal passes at every corner, and
the pins over the slew limit fell from 5,081 to 1,529. The worst setup
path is now the subtractor's own, from ``shifted_imaginary[2]`` to
``aligned_imaginary[4]``: 22 gates deep, it already missed by 1.127 ns
after the tree with placement parasitics, and no later repair has closed
it. Shift mode misses setup by 0.390 ns from ``rst_core_n`` to the
window gate's enable and recovery by 0.520 ns on 211 reset pins, against
the 5 ns bound of the reset port.

Routing did not improve: the repair's 902 new buffers (41 others were
removed) and 2,913 resizings sat in the same congested squares, and the detailed router ended
7% above run 19 (23,072 against 21,618). Of the router's 15,085 listed
markers, 7,999 lie on met5 over the macros, as in run 19 (7,510 of
14,405). The clock figures moved with the new routes: clk_core port skew
at ss came down from 1.017 to 0.824 ns, clk_dec's rose from 0.374 to
0.544 ns, and clk_dec's insertion to 4.031 ns.

Own checks
----------

On the final database: scan shift through 17 chains (7,483 flops, 123
lockup latches), utilization (35.78% of the rows, 46.10% at freeze),
pass-through (two stages on all 133 bits) and four-state (no control
output unknown) pass, each with its self-test failing as it must. The
clk_dec insertion check fails at 4.031 ns (``pt_out_data[9]``; the
earliest pin, ``credit_entry[0]``, at 3.085 ns).

Hand-off; no ECO on this base
-----------------------------

``make handoff`` wrote all 13 views of ``pcc`` from run 20's final
database, and ``make handoff-selftest`` rejected its bad SPEF.

The ECO stage stopped on run 20's base before routing, in its own
placement check after legalizing the patch::

    [WARNING DPL-0011] Padding check failed (8).
     _93303__426
     output401
     output403
     ...
    [ERROR DPL-0033] detailed placement checks failed.

Every stage before ``route_repair`` legalizes with one site of padding on
each side of a tie cell (``conb_1``), and the ECO checks with it. The new
stage legalized without it and left eight cells against a tie cell. Commit
``a78e950`` gives the stage the same padding. Run 20 was not routed again
for it, so ``pcc_eco`` stays laid out on run 19's base, with run 19's
figures.

Trials
------

T13: met2's share held back from global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of run 20's 8,006 detailed-routing markers on met5, 7,999 lie over a
macro. The commonest is a 1.6 um square short, where a north-south met5
wire crosses an east-west one: the global router had sent nets north-south
over the macros, where the macro's obstruction leaves no vertical layer,
and the detailed router could only follow them on met5 against its
direction. In run 19's global routes 3,325 of the 6,171 cells of overflow that
its congestion report lists were vertical and over a macro. In the west they come from 90 nets, among
them the west-edge inputs that run from the pins down the 60 um strip
beside V0 to the write registers in the south channel (``net190`` from
``input190`` at (13, 500) to ``fe_w2_write_data[28]`` at (709, 43)); in
the east, from nets that lie wholly in the corridor and were sent into M1
(``_02599_``, at x = 2,393 to 2,398 um, has 28 guide boxes inside M1).

The flow holds back 0.35 of met2's tracks for pin access, against the
sky130hd platform's stock 0.2 on every layer. Five global routes of run 19's tree database (run 20's is the same)
changed only the layer adjustments, 100 rounds each, with the route
stage's steps:

======================================= ========= ================= ======
adjustments, met1 to met5               overflow  vertical / over   wire
                                                  a macro           (m)
======================================= ========= ================= ======
flow: 0.45 0.35 0.10 0.10 0 (run 19)    6,274     3,325             6.88
A: met2 0.20                            2,097     1,328             6.83
B: 0.2 on every layer                   5,669     2,758             6.56
C: met4 0                               6,839     3,943             6.79
D: met2 0.25                            3,085     1,822             6.89
E: met2 0.15                            1,919     1,189             6.81
======================================= ========= ================= ======

The overflow fell steadily with met2's adjustment (6,274, 3,085, 2,097 and
1,919 at 0.35, 0.25, 0.20 and 0.15). A 0.2 on met5 (B) rounds the
router's capacity of two met5 tracks a square down to one and halves
met5, and freeing met4 (C) did not help. A's global routes then went to
the detailed router outside the flow, with the macros closed, four passes
on 12 threads (the machine shared with run 20's own detailed route):

================= ============ ============ ============ ============
pass              1            2            3            4
================= ============ ============ ============ ============
run 19            85,445       55,481       53,725       31,086
run 20            85,970       56,684       54,480       32,301
T13 A             83,391       56,070       54,485       27,779
================= ============ ============ ============ ============

After four passes A's markers on met5 over the macros were 2,563 of the
17,389 listed, where run 19's were 7,510 of 14,405 after six; the rest
were still met1 and met2 spacing, which the later passes clear. Run 21
takes met2 at 0.20, the platform's own figure.

T14: antenna diodes on the detailed routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``repair_antennas`` was run on run 19's detailed routes, as the stock
flow does after detailed routing, with a margin of 30%::

    TRIAL antenna nets before 1222 (9 s)
    [INFO GRT-0015] Inserted 6860 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

It put 6,860 diodes on the 1,222 nets, about 5.6 a net, and its own incremental global route then stopped on the
congestion. Diodes on that scale in the congested squares would undo the
detailed routing there, so the antenna repair waits for a route that
closes.

T15: hold cells of the tree stage taken out before the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 20's worst setup path carries three ``dlygate4sd3_1`` hold cells (3.8
ns at ss), and 15 of the 20 paths in the command's setup report carry
some. On the sign-off parasitics 33 of the 1,285 hold cells lie on a
failing setup path, with 0.36 to 1 ns of hold slack through them. With
those 33 swapped for ``buf_2`` in OpenSTA on the same parasitics and the
functional constraints (which time the ports differently from the
command), the failing register-to-register endpoints at ss went from 228
to 205 and TNS from -124.9 to -88.2 ns, and no hold check through them
failed.
Trial T15 asked whether the tree stage's hold cells, inserted against
placement parasitics, stand in the way of the repair against the global
routes: on run 19's global routes it took all 734 out, then ran the
stage's repair::

    T15 hold cells 734
    [INFO RSZ-0026] Removed 734 buffers.
        final |  39 | 1762 | 268 | 1 | 420 | +0.3% | -2.082 | -77.7 | -43.7 | 68 | ref_ready$_DFF_PN0_/D
    [INFO RSZ-0046] Found 991 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 973 hold buffers.

Setup repair ended where run 20's did (-2.082 ns on 67 and 68
endpoints), and hold repair put back 973 cells for run 20's 734 and 283.
The hold cells cost little setup against the global routes; the 33 on
failing paths are a matter for an ECO on the detailed routes.

Not run
-------

One ``make signoff`` in one command: the parts ran by their own targets.
The ECO on run 20's base (see above). Timing repair on the detailed
routes.

The routed layout is ``pcc_routed_run20.png`` and the placed layout with
the overflowing squares of the last global route in red is
``pcc_congestion_run20.png``, both beside this record.
