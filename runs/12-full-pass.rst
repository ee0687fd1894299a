Run 12: full pass with the strip E keep-out
===========================================

Run 12 is a clean build of the committed flow to GDS, followed by one
``make signoff``. It is the first run whose sign-off is a single run of the
command over every check, with its figures recorded in ``runs/signoff.csv``.

What changed
------------

- Strips A to D take equal widths (147.8 um each), and strip E keeps its
  130 um.
- Strip E is blocked during global placement, except for a 60 um band at
  each end for the pass-through stages and a 200 um window at the ``out_``
  pins for the framer. The blockage is removed after global placement.
- Global placement is routability-driven.
- The tree stage puts a ``clkbuf_16`` beside each clock pin and repairs the
  clock gates' enable nets before the tree (from run 11).
- ``make signoff`` runs the command with ``--record``.

Two failures on the way
-----------------------

With the strip E blockage left in place after global placement, the first
legalization in ``flow/repair.tcl`` failed::

    [INFO DPL-0034] Detailed placement failed on the following 193 instances:
    [INFO DPL-0035]  wire4568
    [ERROR DPL-0036] Detailed placement failed.

``repair_design`` had put about 130 repeaters on the long pass-through
wires, which run down the middle of strip E, and the legalizer found no
site for them within 100 rows. The blockage now only steers global
placement, and ``flow/place.tcl`` removes it before the design is saved.

The tree stage then failed to legalize three flops of engine 1 at the south
end of strip D, after the clock buffers of the macros went in. Cell area
there is 77% to 89% of the strip in 50 um bands, against 55% to 64% for the
strips as a whole. ``flow/cts.tcl`` now legalizes with a reach of 1,500
sites and 300 rows; the largest move was 323 um.

Antenna repair on the global routes was tried on the placed database
alone, with the macros open to the router as in ``flow/route.tcl``::

    [INFO GRT-0006] Repairing antennas, iteration 1.
    [INFO GRT-0012] Found 2357 antenna violations.
    [INFO GRT-0302] Inserted 1524 jumpers for 1192 nets.

The check took 40 minutes on four threads, and the repair that followed
had not finished 25 minutes later, when it was stopped. Diodes stay out of
the flow.

Global routing
--------------

=============================== ============ ============ =====================
database                        overflow     wirelength   routing rounds
=============================== ============ ============ =====================
placed (trial, as run 11)       9,257        6.40 m       15
repaired, before the tree       10,114       6.92 m       15 (trial)
after the tree (the flow)       58,562       9.36 m       30
run 10, after the tree          47,472       not noted    30
=============================== ============ ============ =====================

The committed placement repeats the best trial of run 11 exactly (9,257),
and repair adds little. After the tree the overflow is six times larger,
although the tree's legalization adds only 10% to the half-perimeter
wirelength (4.27 to 4.68 m). The router's own detours add the rest.
Summed by strip and column from the congestion report, which stops at
20,000 entries in both runs, so that these sums cover only part of the
total (gcells)::

    strip A  H    60  V  343      column V  H 1403  V 1666
    strip B  H    36  V  352      column W  H 2136  V 2109
    strip C  H    84  V  494      column R  H 5007  V 3367
    strip D  H  1745  V 3123      column M  H 5020  V 4192
    strip E  H   137  V  567

Against the equal-strip variant of run 11 the M column and strip E gained
(12.6k to 9.2k, 2.6k to 0.7k), and strip D and the R column lost (0.6k to
4.9k, 4.8k to 8.4k). The keep-out pushed strip D's logic back into
strip D, whose south half now overflows, as do the two macros beside it
(W1 and M1). W1 is the one macro with both ports in use on opposite
faces: engine 1 writes it from strip D and reads it through the far-port
captures in strip C, and the subtractor and pass B write it from strip C.

The detours show in the timing at global routing::

    slow max clk_core wns -39.535 tns -2781.914 failing 1296
    fast min clk_core wns -1.696 tns -243.292 failing 919

The worst path runs through a clkbuf_1 at the south end of strip D whose
global route loads it with 1.311 pF.

Detailed routing, GDS and sign-off
----------------------------------

``flow/droute.tcl`` ran on 14 threads with one repair pass, 72 minutes in
all::

    [INFO DRT-0199]   Number of violations = 892105.     (first pass)
    [INFO DRT-0199]   Number of violations = 777669.     (repair pass)
    [INFO ANT-0002] Found 1604 net violations.

Run 10 ended with 602,554 and 475,140. Fill, the final database and the
GDS followed without error. ``make signoff`` then ran its parts: the flow
was up to date, the hand-off views were written beside the sign-off run,
and the own checks followed it. ``signoff run --record`` gave::

    SIGNOFF FAIL pcc (not signed off): 20 passed; failed: parasitics, goals, record;
    open: routing, antenna, drc, lvs, slack, clocks, electrical

The goals and record checks failed only because their pending rows were
stale: both passed and asked for the rows to be removed. ``parasitics``
failed on one net (``_04616_``) that the unfinished route leaves open.
``signoff/pending`` is updated to this run, and ``make signoff-run`` was
run once more with it, on the same database, with the same figures::

    SIGNOFF OPEN pcc (not signed off): 21 passed; open: routing, antenna, drc, lvs,
    parasitics, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

=============================== =====================================================
check                           result
=============================== =====================================================
lock, design, size, structure,  pass
equiv, crossings, sdc,
constrained, exceptions,
corners
bench, coverage, mutants,       pass: 8,997 cycles a block, latency 12 cycles;
gatesim                         98.99% of lines and 97.97% of branches; 26 of 30
                                and 17 of 20 mutants caught
placement, macros, grid         pass
power, ir                       pass: 161.5 mW, static drop 0.779% (VDD) and
                                0.835% (VSS), 15 mV at W1
goals, record                   pass once the stale rows are gone; figures in
                                ``runs/signoff.csv``
routing                         open: 47,842 in 23 rules and 177,334 shorts
antenna                         open: 1,604 nets
drc                             open: 71,080 errors in 26 rules (m1.2 21,383,
                                m2.2 14,585, m5.2 13,482)
lvs                             open: 1,176 shorts, 2,523 wires on the SRAMs'
                                inner met1
parasitics                      fail: one net without parasitics
slack                           open: func setup -64.101 ns at ss (2,044 of 16,170
                                endpoints, -5,867 ns in all), -50.529 ns at tt,
                                -16.559 ns at ff; hold -4.323, -2.783 and -1.660 ns;
                                shift setup -26.301 ns at ss
clocks                          open: port skew 2.204 ns at ss; 79 clock pins over
                                150 ps at tt, worst 3,978 ps
electrical                      open: 9,877 pins over slew, 364 over capacitance
                                at ss
=============================== =====================================================

The worst setup path starts at ``g_engine1.u_engine1.issue_slot_a[0]`` and
the worst capacitance is 1,736 fF: both sit at the south end of strip D,
where the router's detours made nets of millimetres. The flow's own
extraction in ``flow/finish.tcl`` read the same database as +0.944 ns of
setup and -0.131 ns of hold at the fast corner; it does not see the
shorts that the sign-off extraction merges.

The project's own checks (``make signoff-own``) all passed:

- scan shift simulation: 17 chains, 7,483 flops, 123 lockup latches;
- starting utilization: 46.10%;
- clk_dec insertion delay: 3.229 ns with the sign-off SPEF at ss, against
  3.5 ns (4.435 ns in run 10), which the clock port buffers bought;
- pass-through stages: two on all 133 bits;
- four-state simulation: no control output unknown in 4,000 ``clk_core``
  and 4,693 ``clk_dec`` samples;
- every bad input of these checks was rejected.

``make handoff`` stopped at the slow corner, whose SPEF leaves 385 drivers
without parasitics (78 of them tie cells), so the tt and ff views were not
written again.

What was not run
----------------

No timing repair ran after the tree, and no antenna diodes went in. The
detailed router stopped after one repair pass. The placed-only trials of
run 11 were not repeated after the tree, which is where this run showed
them to mislead.

Trials after the tree
---------------------

Two variants were then taken through the committed repair, tree and
route stages by hand (trial folders, not part of the flow), and judged at
global routing of the tree's database (30 rounds):

============================================== =========== ===================
placement                                      overflow    wirelength
============================================== =========== ===================
equal strips, strip E kept out (run 12)        58,562      9.36 m
strips sized by cell area, strip E kept out    55,601      9.43 m
equal strips, strip E free                     50,077      9.48 m
============================================== =========== ===================

All three are routability-driven. Placed and routed alone, the middle one
had overflowed least (8,334, from run 10's power-grid database), and the
strip E keep-out had helped; after the tree the keep-out costs 8,500
instead. No placement change tried so far brings the tree's database
near a routable layout.

Next
----

- Find what the tree stage adds: 48,000 cells of overflow and 2.4 m of
  route for 10% more half-perimeter wirelength. The clock gate copies,
  the 1,681 tree buffers and the 534 hold buffers are the candidates.
- A lower density at the south end of strip D, where the tree stage's
  legalizer already moved cells up to 323 um.
- Timing repair and antenna diodes as a scripted stage on the routed
  database, once detailed routing converges.
