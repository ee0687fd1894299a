Run 29: rebuild to detailed routing, checks over the SRAMs and from other starts
================================================================================

The build folder was empty at the start of this session, so the flow of
commit ``e6db1f8`` (its stage scripts are run 28's) ran again from
synthesis, four threads a stage and 14 for detailed routing. This record
gives the checks added beside it and what they and the run's detailed
routes show. The route ECO rounds, ``route_final``, finish, the GDS and
the sign-off command were not run on run 29: they take about three more
hours than the session had.

Checks added
------------

- ``make bench-starts`` (``scripts/bench_starts.sh``). The sign-off
  command's bench check runs every bench run from zeros. This builds the
  same bench on the RTL with Verilator (``--x-initial unique --x-assign
  unique``, behavioural SRAM and clock gate models in ``tb/models``) and
  runs each of design.json's 12 runs from all ones and from a random
  start (seed 1): 24 of 24 pass. Its self-test removes
  ``assign unit_launch[ERROR_FFT] = 1'b0;`` from a copy of the scheduler
  (``tests/cases/bench_starts_launch_undriven.edit``): 22 of the 24 runs
  fail, ``overrun`` passing from both starts. On a copy with that line
  removed, the command's bench passed all 12 runs, Verilator's ``-Wall``
  lint and Yosys's ``check`` reported nothing, and the four-state run
  after reset (``make fourstate-rtl``, idle inputs) passed: the undriven
  bit reads 0 from zeros, and the idle schedule never reads it. CI runs
  both.
- ``make check-gate-areas``. Every signal input of the cell LEF and of
  the flow's SRAM view states ``ANTENNAGATEAREA``: 1,369 pins in 434
  macros (the diode, the fake diode and well pins have no gate). The
  flow's view has given each of the SRAM's 59 inputs 0.06 um2 since
  before run 28 (``flow/sram_views.py``); the kit's own LEF fails the
  check with 59 of 59. CI runs both.
- ``make check-macro-drc`` (``scripts/check_macro_drc.sh``). The sign-off
  command's drc takes the kit's SRAMs as black boxes, so it does not hold
  the routes' cuts and metal to the cuts inside a macro. The check clips
  the GDS over each SRAM's outline grown by 1 um, keeps the hierarchy,
  copies pin and fill shapes of li1 and met1 to met5 to the drawing
  layer, runs the kit's ``sky130A_mr.drc`` with its back-end rules on
  each clip (about 2 minutes a clip on two threads) and fails on any
  marker outside the 0.5 um band at the clip's edge. Its self-test
  (``tests/cases/macro_drc_cut_faults.py``: two kit SRAMs, over one of
  them two overlapping via2 cuts and two via3 cuts 0.1 um apart) fails
  that clip with via2.1a 1, via2.1a_a 2 and via3.2 1 and passes the
  clean one; CI runs it. The check is one of the own checks of both
  revisions, where it stands in for the command (a ``tool:`` row in
  ``signoff/pending``).

The stages
----------

::

    synth 159 s, floorplan 95 s, scan 3 s, taps 2 s, pdn 7 s, place 71 s, repair 2,301 s, detail 30 s,
    cts 673 s, route 2,660 s, route_repair 1,050 s, reroute 3,454 s, droute 6,946 s

Global routing overflowed by 3,307 cells after the first route and by
1,525 after the second, as in run 26, and the second route's timing on the global-route estimate read
as run 26's (slow max clk_core wns -2.611 ns, TNS -105.987 ns, 280
failing; fast min clk_core -0.303 ns). The detailed router went 79,077,
52,879, 52,511, 25,613, 16,356 and 12,603 over its six iterations, run
26's figures, and the stage's log reads::

    droute: 12603 violations left by the router
    droute: 1263 nets break an antenna rule after detailed routing

Of the 12,603 violations in ``droute_drc.rpt``, 3,301 have their centre
inside an SRAM's outline (u_sram_m1 980, u_sram_w0 906, u_sram_v0 759,
u_sram_w1 292, u_sram_m0 212, u_sram_r 123, u_sram_v1 28, u_sram_w2 1):
shorts on met5 1,180, met3 857, met4 502 and met2 212, and metal spacing
on met5 250, met4 184 and met3 104, with an SRAM instance among
the sources of at least 1,285 of them (its obstruction) and the VDD or
VSS grid of 553.

The power grid stage's GDS
--------------------------

``scripts/check_macro_drc.sh`` on a GDS streamed from ``pdn.odb``
(macros, taps and the grid, no routes) passed all eight clips with no
marker, none in the edge band: the SRAM's own layout and the grid's vias
over it break no back-end rule of the deck.

The kit's SRAM layout holds its own via2 and via3 cuts on its internal
vdd and gnd straps, a few microns apart, throughout its outline; a probe
of the kit's GDS found one within 0.6 um of each of six places tried, 52
to 380 um inside the outline, and a via3 at the corner of its met3 and
met4 ring, 1.45 um from the west edge. Any cut of the routes over the
macro therefore stands close to one of the macro's.

The detailed routes' GDS
------------------------

``scripts/check_macro_drc.sh`` on a GDS streamed from ``droute.odb`` (the
flow's gds stage's command on its DEF; the route ECO rounds,
``route_final`` and finish had not run)::

    clip_0 (macro at 808.680, 1129.860): FAIL, 37 markers: m2.2 1, m3.2 24, m4.2 10, m5.2 2
    clip_1 (macro at 808.680, 53.460): pass, 0 markers
    clip_2 (macro at 65.320, 591.660): FAIL, 80 markers: m3.2 5, m4.2 13, m5.2 60, via2.2 2 (first at 201.148, 644.457)
    clip_3 (macro at 1447.160, 591.660): FAIL, 28 markers: m4.1 2, m5.2 25, via2.2 1 (first at 1703.995, 970.875)
    clip_4 (macro at 1552.040, 1129.860): FAIL, 175 markers: m3.1 3, m3.2 81, m4.2 21, m5.2 69, m5.7 1
    clip_5 (macro at 65.320, 1129.860): FAIL, 20 markers: m3.2 16, m4.2 3, m5.2 1
    clip_6 (macro at 65.320, 53.460): FAIL, 123 markers: m2.2 9, m3.2 10, m5.2 103, m5.7 1
    clip_7 (macro at 1552.040, 53.460): pass, 0 markers
    FAIL macro drc: 463 markers in 6 of 8 clips (2814 at clip edges left out)

The two via2.2 places inside W0 (clip 2) and W1 (clip 3) lie at the
macro's own via2 cuts on its vdd straps (W0-relative 135.83, 52.80 and
W1-relative 256.84, 379.22), where the routes put a via2 of their own. No
via2.1a, via3.1 or via3.2 marker is left on these routes; whether the
route ECO rounds and ``route_final`` add them was not seen, since they
did not run. The check leaves out 2,814 markers in the 0.5 um band at
the clips' edges, where the clip cuts the routes' wires; real faults
there are not judged. The command's routing and drc checks were not run
on these routes. The picture is the detailed routes' GDS, before the
route ECO rounds:

.. image:: pcc_routed_run29.png
