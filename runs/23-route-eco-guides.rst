Run 23: the route ECO on sign-off's parasitics, with detours taken out
======================================================================

Run 22's route ECO stage left setup at ss 2.315 ns short on 265
endpoints, while its own figures after the stage read -1.678 ns on 14.
This record finds why, changes the stage, and takes the block through it
again from run 22's detailed routes.

Cause
-----

Three readings of run 22's databases, all made in this session:

- **Parasitics.** Run 22's ``route_eco.odb``, timed in OpenROAD with the
  SPEF files that ``signoff run signoff/pcc.toml --only parasitics`` writes
  for it (one per corner, the kit's max, nominal and min RC with contact
  resistances), read -2.315 ns, TNS -142.252 ns and 265 failing endpoints
  at ss, and +0.088 ns of hold at tt: the command's own figures. The
  stage's own extraction with the platform's single nominal rules had
  carried 6% less capacitance over the same nets, and its figure after the
  stage came from placement estimates on the nets that it had routed
  again.
- **Repeater chains.** Of the 265 failing endpoints, 94 lie on paths whose
  cells, visited in order, walk more than 1,000 um beyond the straight
  distance between start and end. 62 start at engine 1's far-read bit
  ``first_data[19]``, whose path to the subtractor walks 8,175 um for
  2,542 um between its ends: an earlier repair had placed its repeaters
  ``wire6287`` to ``wire6290`` along a detoured global route, round the
  south-west corner of the die (``wire6289`` at x = 68, y = 39 um).
- **Guides.** On run 22's routes 1,246 signal nets have guides reaching
  more than 50 um beyond the box of their pins, 188 of them more than
  200 um, and so do 35 clock nets: the ``clk_dec`` port buffer's net by
  1,068 um and the net of its first delay buffer by 1,196 um, which gave
  the 947 and 632 fF behind run 22's 4.595 ns of ``clk_dec`` insertion,
  and 33 ``clk_core`` nets of the tree by up to 986 um. The router's
  incremental mode does the same to nets that a stage routes again: in
  run 22's ECO the base net ``u_bin_processor.u_power_update.previous[5]``
  came back 1,505 um long for pins within 214 x 171 um (348 fF at ss,
  92 fF in the base), and put 1.55 ns on the first stage of the patch's
  worst path.

Fix
---

``flow/route_eco.tcl`` (commits ``ef55f29`` and ``41fe2f3``):

1. The stage reads sign-off's own SPEF files of its input database, one
   per corner, written by ``signoff run --only parasitics`` in the make
   rule (136 s). ``flow/route_eco_extract.tcl`` is gone.
2. Every repeater (a ``buf`` or ``clkbuf`` cell) on a failing setup path
   that lies more than 300 um off the line between its driver and the
   centre of its loads moves to the middle between them, repeatedly, so
   that a chain of them spreads along the straight line; a point over a
   macro goes to the nearest edge outside the halo.
3. The long-wire buffers, hold-cell relief and sizing of run 22 follow,
   with the moved repeaters' nets left out of the long-wire step.
4. A net on a failing setup path whose guides reach more than 50 um beyond
   its pins, and every clock net that does, is routed again with the
   changed nets.
5. After the incremental global route, every net routed again whose guides
   reach more than 50 um beyond its pins gets, in their place, the box of
   its pins widened by one global-routing cell on met1 to met4, and on met5
   where its own guides had used met5 (``flow/guides.tcl``). The detailed
   router then keeps it inside that box.
6. The database is written before the stage's last timing report, which
   runs under ``catch`` (trial B below).
7. ``make flow-route-eco2`` runs the same round again on sign-off's
   parasitics of the first round's routes. It is not part of the flow
   (below).

``eco/layout.tcl`` holds its own rerouted nets to their pins in the same
way, and may now resize base gates on the patch's failing paths (at most
the gates there, never registers, clock cells or tie cells).
``flow/handoff_timing.tcl`` extracts each corner's SPEF with the kit's RC
rules for that corner and the kit's contact resistances (commit
``dce2f2a``).

Trials
------

Each on run 22's detailed routes (``droute.odb``, the same as run 21's
route stage), at 14 router threads, checked with ``signoff run --only
routing,slack`` (C also ``clocks``) on the stage's database before fill.

==================================== ============ ============ ============ ============
figure                               run 22       A: repeaters B: A and     C: B and
                                     (final)      moved        signal nets  clock nets
                                                               held         held
==================================== ============ ============ ============ ============
repeaters moved                      -            23           23           23
cells added / resized / moved        271 / 340 /  186 / 635 /  186 / 635 /  186 / 635 /
                                     232          449          449          449
nets routed again (held)             1,367        1,900        1,934 (160)  1,969 (195)
router's own count after six passes  28,558       31,793       37,406       40,567
setup, func, ss                      -2.315 ns    -6.513 ns    not measured -1.314 ns
failing endpoints, TNS               265,         146,         -            153,
                                     -142.0 ns    -113.4 ns                 -56.1 ns
hold, func, ss / tt / ff             pass         pass         -            -0.165 /
                                                                            -0.210 /
                                                                            -0.147 ns
shift, ss: setup / recovery          -0.385 /     -0.801 /     -            -0.224 ns /
                                     -0.259 ns    -1.168 ns                 passes
clk_core port skew, ss / tt          1.102 /      -            -            0.941 /
                                     0.584 ns                               0.536 ns
clk_dec insertion (own script)       4.595 ns     -            -            2.942 ns
command's routing listing            13,384       13,692       -            17,894
(shorts, on met5)                    (10,315,     (10,479,                  (14,283,
                                     2,476)       2,486)                    4,139)
==================================== ============ ============ ============ ============

- A: the worst path runs through an ``o22ai_4`` that drives 598 fF with
  6.39 ns of slew at ss, on a net that the stage itself had resized and
  routed again: the incremental global router sent it far round. The reset
  tree's nets routed again the same way put shift recovery at -1.168 ns.
- B: the router ran its six passes, and the stage then stopped at its
  timing report after routing with a Tcl error that named no command of
  the script (``invalid command name "}"``, reported at the line after the
  file's last), before the database was written. C ran the same script
  with the clock part added and wrote its database; the cause was not
  found. The stage now writes its database first (step 6).
- C: the worst setup path is the input ``ref_valid`` to ``ref_ready``,
  whose capture clock arrives 1.02 ns before the clock arrival that the
  input delay counts from (5.10 against 6.12 ns at ss).
  Hold misses at every corner on the weight update's ``leak_off`` to
  ``stage1_carry`` paths: the clock nets routed anew after the hold repair
  changed their arrival. The held guides cost routing: 4,510 more
  violations in the command's listing than run 22, 1,663 of them met5
  shorts. The ``clk_dec`` insertion check passes, the ``clk_core`` port
  skew falls but still misses 0.5 ns, and shift recovery passes.

The second round
----------------

C's hold misses come from clock nets that the round routes anew after its
own hold repair, so a second round on sign-off's parasitics of C's routes
was tried in run 23's flow (commit ``41fe2f3``). Its input read, with the
flow's SDC, -1.859 ns of setup at ss on 154 endpoints and hold misses of
0.210 ns at tt (15 endpoints) and 0.147 ns at ff (26), the command's own
hold figures. It moved 2 repeaters, added 63 cells, resized 409, moved
247, and routed 1,080 nets again, 22 of them held to their pins. The
detailed router then stopped before its first pass::

    [ERROR DRT-0218] Guide is not connected to design for net net3257

``net3257`` runs from ``wire3275`` (a ``buf_16`` at x = 1,361, y = 476 um,
at the south street's edge) to a ``nor2_8`` and a ``buf_6`` at x = 2,254,
y = 75 um, east of the south row, so the box of its pins lies across the
south macros, where met1 to met4 are obstructed. Why the router found the
held guides unconnected was not worked out in this session. The finish
stage is therefore back on the first round (commit ``4927ce5``), and
``route_eco2`` stays as a target outside the flow.

Run 23
------

Run 23 is the flow of commit ``4927ce5``, from run 22's detailed routes
(the ``reroute`` stage's script differs from run 22's only in a comment,
commit ``3133e05``, so its stamp was rewritten to the new content's hash
rather than routing again; ``droute`` then matched on its own). Commit
``9a4e1da`` later moved the guide-reach measure into one procedure of
``flow/guides.tcl`` with the same choices (checked on run 22's routes: 35
clock nets over 50 um, as the stage found), which changes the stage's
stamp: a build from it reruns from ``route_eco``.
The route ECO stage took 3,202 s (its first round equals trial C: the same
router counts pass for pass), finish 47 s and the GDS 10 s. ``make
signoff-run``, ``make signoff-own``, ``make handoff`` and the ECO ran on
its final database::

    route_eco: 23 moved towards the line between driver and loads
    route_eco: 186 cells added, 635 resized, 449 moved
    route_eco: 34 nets on failing setup paths with guides over 50.0 um beyond their pins
    route_eco: 35 clock nets with guides over 50.0 um beyond their pins
    route_eco: 195 nets routed again held to the box of their pins
    route_eco: 40567 violations left by the router
    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

================================ =================== ===================
figure                           run 22              run 23
================================ =================== ===================
global routing overflow, first   2,097 / 2,373       2,097 / 2,373 (the
/ second route                                       same routes)
command's routing listing        13,384, of them     17,894, of them
                                 10,315 shorts       14,283 shorts
                                 (2,476 on met5)     (4,139 on met5)
DRC markers                      2,619 in 15 rules   3,252 in 18 rules
                                                     (m1.2 1,154, m5.2
                                                     793, m2.2 663, m3.2
                                                     371)
LVS                              172 shorts, 246     177 shorts, 705
                                 wires at the SRAMs' wires at the SRAMs'
                                 inner met2          inner met2
antenna nets                     1,210               1,183
setup, func, ss                  -2.315 ns (265,     -1.314 ns (153,
                                 TNS -142.0 ns)      TNS -56.1 ns)
setup, func, tt / ff             +1.679 / +3.160 ns  +1.995 / +3.373 ns
hold, func, ss / tt / ff         +0.179 / +0.088 /   -0.165 / -0.210 /
                                 +0.033 ns           -0.147 ns (6, 15 and
                                                     26 endpoints)
shift, ss                        setup -0.385 ns,    setup -0.224 ns (3),
                                 recovery -0.259 ns  recovery passes
clk_core port skew, ss / tt      1.102 / 0.584 ns    0.941 / 0.536 ns
clock slew, tt                   587 ps on 77 pins   530 ps on 61 pins
clk_dec insertion (own script)   4.595 ns            2.942 ns (passes)
slew and capacitance pins, ss    1,775 and 41        1,570 and 31
static drop VDD / VSS            0.69% / 0.66%       0.68% / 0.66%
power (workload, tt)             154.2 mW            152.6 mW
cell area                        693,642 um2         694,308 um2
wire length (sign-off)           5.06 m              5.02 m
================================ =================== ===================

Setup at ss improved by 1.0 ns and its TNS by 86 ns, and the worst path
is now the input ``ref_valid`` to ``ref_ready``, a clock-skew case rather
than a detour. The ``clk_dec`` insertion check passes (run 22: 4.595 ns), clock slew and the ``clk_core`` port skew fall, and shift
recovery passes. Against that, hold misses at every corner on the weight
update's ``leak_off`` paths (above), and routing is worse: the held nets
take the short way through the congested squares, and the command lists
4,510 more violations than in run 22, 1,663 of them met5 shorts, with DRC
and the SRAM-edge faults of LVS following. Both revisions are laid out on
a base whose routing does not close, so neither result is signed off.

Own checks
----------

On the final database: scan shift through 17 chains (7,483 flops, 123
lockup latches), utilization (48.44% of the rows placed), ``clk_dec``
insertion (2.942 ns at ``pt_out_data[9]``, 2.370 ns the earliest of 270
pins), pass-through (two stages on all 133 bits) and
four-state all pass, each with its self-test failing as it must.

The layout picture (``runs/pcc_routed_run23.png``) is of run 23's GDS. The
congestion picture of run 22 stands for run 23, whose global routes are
the same; the chain's congestion picture asked for a report that the
stage of that name no longer writes, and was not made.

ECO
---

The ECO ran on run 23's final database with its rerouted nets held to
their pins (17 of 142) and three base gates resized on the reset's path to
the new registers: 100 cells added (90 by the command's count), none
moved, and SIGNOFF OPEN for ``pcc_eco`` with 23 checks passed. Setup at
ss misses by 1.532 ns on the patch's own path (run 22: 2.934 ns), and the
new registers' shift setup from ``rst_core_n`` by 0.545 ns (run 22:
2.125 ns). Its figures are in the ECO note.
