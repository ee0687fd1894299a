Run 27: hold on sign-off's parasitics of the final routes
=========================================================

Run 26 missed hold on one endpoint of ``pcc`` at tt and ff, and
``pcc_eco`` missed hold through the patch at tt; the ECO left a changed
net with an antenna violation, and the floorplan check still accepted
two channel rows. This record gives the changes, the run of the base
flow from run 26's second route ECO round (run 27), the ECO laid out on
it, and both sign-offs.

Floorplan check
---------------

``scripts/check_floorplan.py`` held ``channel_rows`` between 2 and 3. It
now requires 3, the floorplan note's three rows beside the south macros,
and ``make check-floorplan-selftest`` has a case with ``channel_rows`` 2
(``tests/cases/floorplan_channel_rows_two.tcl``). On run 26's placed
database, with that case's settings, the check of commit ``a2e0011``
passed::

    PASS settings: 2 channel rows open to placement
    PASS channel: 15 rows of 15 under u_sram_v0, 2 of 2 beside the halo open to placement
    check_floorplan: PASS (0 failed)

and the new one fails::

    FAIL settings: 2 channel rows open to placement
    check_floorplan: FAIL (1 failed)

Hold on the final routes
------------------------

Both route ECO rounds repair hold on sign-off's parasitics of their input
routes, with placement estimates on the nets that they change, and then
route those nets again; no step timed the routes that they leave. In run
26 the first round made ``hold5501`` a ``buf_2`` (it sat on a failing
setup path by that round's timing), and the second round's own timing
read +0.050 ns at ff, its margin, where sign-off read -0.032 ns.

The new stage ``route_final`` (``flow/route_final.tcl``, with the
procedures of ``flow/closure.tcl``) follows the second round. Each round
writes the database, has ``signoff run signoff/pcc.toml --only
parasitics`` extract it, and times hold at ss, tt and ff on those SPEF
files. A miss gets ``repair_timing -hold`` (margin 0.05 ns) on them, the
new and moved cells' nets are routed again, and the next round extracts
the new routes. The stage ends on a round that finds no miss; its
database is the one that the last round extracted. The finish stage now
loads it.

An STA session on run 26's final database with the command's SPEF files
and ``constraints/flow.sdc`` read the miss as sign-off did (-0.0086 ns at
tt, -0.0321 ns at ff), with +10.49 ns of setup at the endpoint's D pin and
+2.50 ns through ``hold5501``.

Run 27
------

``make flow-final`` on the build folder of run 26 (stamps of synthesis to
``route_eco2`` valid) ran ``route_final``, finish and GDS::

    route_final 2,014 s, finish 74 s, gds 15 s

``build/flow/route_final.rpt``::

    round 0: 1 endpoints miss hold, worst -0.032 ns at fast on u_bin_processor.u_power_update.previous[12]$_DFF_P_/D
    round 0 repair: 3 cells added, 6 nets routed again
    round 0 routing: 15337 violations left by the router
    round 1: 0 endpoints miss hold

The round-1 timing (``route_final_round1.rpt``, flow SDC on sign-off's
SPEF) read hold +0.124, +0.056 and +0.049 ns at ss, tt and ff, and setup
at ss -1.682 ns (the flow SDC counts the ``ref`` inputs' delay from a
different reference than sign-off's).

Sign-off of pcc
---------------

``make signoff-run`` on run 27's final database::

    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

``slack`` passes 44 of its 45 items: every hold, recovery, removal and
shift item at every corner, and setup at tt and ff. Only func setup at ss
fails.

============================== ===================== =====================
figure                         run 26                run 27
============================== ===================== =====================
hold, func and shift,          +0.032 / -0.009 /     +0.124 / +0.056 /
ss / tt / ff                   -0.032 ns             +0.049 ns
setup, func, ss                -2.125 ns (47, TNS    -2.125 ns (48 of
                               -14.6 ns)             16,169, TNS -14.7 ns)
setup, func, tt / ff           +1.626 / +3.186 ns    +1.626 / +3.186 ns
shift setup / recovery, ss     +0.137 / +0.249 ns    +0.138 / +0.249 ns
command's routing listing      15,168                14,693
DRC markers                    2,611 in 17 rules     2,525 in 16 rules
LVS                            191 shorts, 635       183 shorts, 635
                               SRAM-edge faults      SRAM-edge faults
antenna nets                   1,275                 1,274
clk_core port skew, ss         0.923 ns (func),      0.924 ns (func),
                               1.528 ns (shift)      1.534 ns (shift)
clock slew, tt                 396 ps on 65 pins     396 ps on 63 pins
slew and capacitance pins, ss  1,631 and 24          1,630 and 24
cell area                      695,429 um2           695,461 um2
============================== ===================== =====================

Setup at ss against run 24
--------------------------

Run 24 missed setup at ss by 1.352 ns on 55 endpoints; runs 26 and 27
miss by 2.125 ns. The route_final stage changes no setup path. The three
worst groups of run 27:

- ``ref_valid`` to ``ref_ready`` (-2.125 ns). The input buffer stands at
  the west edge (x = 17, y = 552 um), the gates of ``ref_ready``'s cone at
  x = 2,240 to 2,395, y = 38 to 79 um, and the register at x = 1,502,
  y = 471 um; the data path takes 5.98 ns after the 6.1 ns input delay,
  1.9 ns of it in four buffers that drive 133 to 211 fF each. The capture
  clock arrives at 4.65 ns through the port registers' own tree, 1.14 ns
  before the arrival that the input delay counts from (run 24: the same
  cone at x = 2,240 to 2,266, the register at x = 1,448, 1.02 ns early).
- ``power_sum_row[8]`` to ``u_power_update.stage1_power[30]``
  (-1.457 ns): 22 stages, with the launch clock at 6.63 ns through
  ``delaybuf_38`` to ``delaybuf_40`` and the capture clock at 5.57 ns, so
  1.07 ns of skew against the path. Run 24's second group was at
  -0.797 ns.
- ``u_front_end.sample_held`` to ``slack[31]`` (-1.008 ns).

All three come from the placement and the clock tree of run 26's rebuild
from synthesis; the stages after detailed routing size gates and move
repeaters but move no register and change no clock arrival by design. A
route stage that gives early port registers delay on their clock, as run
25 tried in the tree stage, would take ``ref_valid``'s path towards the
mean arrival; it was not written or run.

.. image:: pcc_routed_run27.png

``make signoff-own`` passed (scan shift through 17 chains, 7,483 flops and
123 lockup latches; utilization 35.78% at the start; ``clk_dec`` insertion
2.896 ns; two pass-through stages on all 133 bits; four-state outputs
known after reset; each check's bad input rejected). ``make handoff``
wrote the 13 views of ``pcc`` and ``make handoff-selftest`` passed.

The ECO on run 27's base
------------------------

The ECO layout stage (``eco/layout.tcl``) now has closing rounds on
sign-off's parasitics of its own routes, and an antenna loop that adds a
diode only where a router run and a fresh check of every changed net
follow (the ECO note, Layout ECO). Four runs of the stage on this base
stopped before their end:

- The first, with up to five router runs per routing and no diodes ahead
  of them, was stopped by hand in its router runs: a trial of the same
  stage on run 26's base beside it found 2, 1, 1 and 2 antenna violations
  on the changed nets over four router runs, a different net each time.
  The stage now gives the changed nets whose pins span over 300 um their
  diodes before the first router run, and bounds each routing at three
  router runs and the closing rounds at one repair.
- The second, on eight threads beside the ``pcc`` sign-off: its router
  runs found 4 antenna violations on the changed nets, then 0; its
  closing round 0 read the patch at -4.433 ns, and ``repair_timing``
  stopped with EST-0104 (inconsistent parasitics state).
- The third, on 14 threads, with the register rule moved after
  ``repair_timing``: EST-0104 again. An STA session on run 27's final
  database reproduced it (a master change after a placement estimate, then
  SPEF, then ``repair_timing``) and showed that a fresh placement estimate
  just before the SPEF is read lets ``repair_timing`` run; the closing
  round now does so.
- The fourth stopped with a segmentation fault in ``get_property`` on a
  hold path found before ``repair_timing``; the hold choices now read
  each corner's paths out at once, after the setup repair.

The fifth ran through (2,172 s, ``make -o eco-points -o eco-synth -o
eco-sources eco-gds``, keeping the same session's synthesis and patch
points)::

    eco: router run 1, 4 antenna violations on the changed nets
    eco: router run 2, 0 antenna violations on the changed nets
    eco: round 0: worst setup through the patch -4.734 ns at ss; 4 endpoints through the patch miss hold, 4 endpoints in all
    eco: eco_hold_delay_0 in front of eco_cell_54/B for u_bin_processor.u_weight_update.stage1_sum[8]$_DFF_P_/D (-0.060 ns at typ), setup through it 7.879 ns
    eco: eco_hold_delay_1 in front of eco_cell_52/A for u_bin_processor.u_weight_update.stage1_sum[23]$_DFF_P_/D (-0.058 ns at typ), setup through it 7.338 ns
    eco: round 0 repair: 59 cells resized, 2 hold delay cells, 146 nets routed again
    eco: router run 3, 1 antenna violations on the changed nets
    eco: router run 4, 0 antenna violations on the changed nets
    eco: round 1: worst setup through the patch -2.962 ns at ss; 0 endpoints through the patch miss hold, 0 endpoints in all

``make signoff-run-eco`` (``ECO_CORES=8``)::

    SIGNOFF OPEN pcc_eco (not signed off): 23 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

============================== ===================== =====================
figure                         run 26 base           run 27 base
============================== ===================== =====================
hold, ss / tt / ff             met / -0.052 /        +0.119 / +0.054 /
                               -0.034 ns             +0.049 ns
setup, func, ss                -2.124 ns (99, TNS    -2.962 ns (112, TNS
                               -68.1 ns)             -123.1 ns)
shift setup from rst_core_n    -0.640 ns (4)         -0.585 ns (4)
changed nets breaking an       1 (previous[6])       0
antenna rule
cells added, command's count   79                    81
base cells moved               3                     21
routing listing                16,428                15,904
DRC markers                    2,816 in 18 rules     2,673 in 15 rules
LVS shorts / SRAM-edge         213 / 636             233 / 633
============================== ===================== =====================

The patch's worst setup path now starts at ``previous[11]``, whose
register (``sdfxtp_1``) drives 450 fF with a 6.57 ns slew at ss after the
ECO routed its net again (113 fF on the base; on run 26's base the same
happened to ``previous[6]``, 255 fF against 95 fF). The closing round's
rule that gives such a register the strongest drive of its function
changed no register, and why it did not apply was not found. Run 24's
base gave -1.354 ns for ``pcc_eco`` and -0.356 ns for the shift path;
neither is reached.

``make signoff-own-eco`` passed (17 chains, 7,487 flops; 133 pass-through
bits; four-state outputs known; ``clk_dec`` insertion 2.896 ns), and
``make handoff-eco`` wrote the 13 views of ``pcc_eco``.
