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
    cts 673 s, route 2,660 s, route_repair 1,050 s, reroute 3,454 s

Global routing overflowed by 3,307 cells after the first route and by
1,525 after the second, as in run 26, and the second route's timing on the global-route estimate read
as run 26's (slow max clk_core wns -2.611 ns, TNS -105.987 ns, 280
failing; fast min clk_core -0.303 ns). The detailed router went 79,077,
52,879, 52,511 and 25,613 over its first four iterations, run 26's
figures.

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

