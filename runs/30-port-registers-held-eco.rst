Run 30: sign-off's port registers in the route ECO, a held-net router for the ECO
=================================================================================

Run 30 starts from run 29's detailed routes (the build folder kept them),
whose stages up to detailed routing are run 26's and 28's. It runs the
two route ECO rounds with the port register step of commit ``7dbc477``,
then ``route_final``, finish and the GDS, with ``make flow-final``, 14
threads for routing, then the sign-off command, the own checks, the
hand-off and the ECO on it. Beside it: the ECO layout stage's hold loop mended,
a held-net router for the ECO, and two antenna repair trials that were
not taken into the flow.

Changes
-------

- ECO layout and ``flow/closure.tcl`` (commit ``0b7c501``). The ECO's
  first hold repair on placement estimates kept the list of failing hold
  paths while ``setup_through`` searched again for each candidate pin,
  and then read the next path of that list; a path search frees the path
  objects of the one before it. That is the segmentation fault that
  stopped the stage on run 28's base after three delay cells. The loop
  now reads each path's endpoint and candidate pins out at once.
  ``closure_hold_paths`` no longer keeps path objects across corners.
- Port register step (commit ``7dbc477``). ``port_clock_pins`` left out
  every port named ``scan_*`` and so found 103 port registers where
  sign-off counts 135 in func. An STA session on run 29's detailed
  routes with sign-off's SPEF and the flow SDC counted 103 with the old
  rule, 135 with only ``scan_en``, ``test_mode`` and the resets left out
  (the 16 ``scan_in_core`` and 16 ``scan_out_core`` ports add 32), and
  1,144 with the resets counted as well. The 135 lay -1.106 to +0.459 ns
  about the mean at ss. The tree step now moves the port registers' own
  tree (the clock buffer above the most port registers whose tree reaches
  no clock gate, ``delaybuf_136_clk_core`` with 109 below it) and is
  judged on those; a new step gives each port register still more than
  0.45 ns before the mean clock cells of its own while its launch setup
  and input hold stay at their value or at least zero.
- ECO router runs (commits ``60ec29a``, ``48257cf``). Each ECO router run
  goes to a process of its own (``eco/held_route.tcl``) that reads the
  stage's database as DEF, holds every net that has wires as special
  wiring and routes only the nets without wires; their wires come back
  op by op (``held_replay`` in ``eco/layout.tcl``, patch offsets from
  ``eco/held_rects.py``).

Trials beside the run
---------------------

- Held-net router, on run 29's detailed routes with the wires of 63
  signal nets (every 997th net) destroyed and their guides made by an
  incremental global route: 65,423 nets held (1,326,023 shapes), and the
  router left 317, 171, 167 and 76 markers after iterations 0 to 3, and
  72 after 4 (the run was then stopped). All 76 markers of iteration 3
  lie between a routed and a held net (34 shorts, 41 spacing, and one
  spacing marker on a routed net alone). The replayed wires, written as
  DEF by a session on run 29's database, gave entries identical to the
  router process's own for all 63 nets. A second trial freed the 47 held
  nets of those markers and routed them with the 63: 1,042, 766, 755 and
  417 markers after iterations 0 to 3, with 153 held nets in them, so
  blockers stay held in the stage.
- Antenna repair on run 29's detailed routes (``repair_antennas`` with
  ``diode_2``, 1,263 nets over the rule before). At the settings' margin
  of 30% it put 11,568 diodes on 5,513 nets in 107 s; the router then
  restarted once on DRT-1231 (``peak[8]``'s RESET_B) and its iteration 0
  counted 217,991 violations (run 29's detailed routing: 79,077 at its
  iteration 0); the trial ended at its two-hour time-out without a
  result. At a margin of 0 it put 4,508 diodes on the 1,263 nets (10%:
  3,470 on 893, counted in the same session after the first were
  removed); that trial's routing was stopped after the same DRT-1231
  restart, to leave the cores to run 30. ``repair_antennas`` warned that
  it takes one iteration on detailed routes (GRT-0121). Neither went into
  the flow.

Run 30
------

``make flow-final`` from the stamps of run 29::

    route_eco 10,518 s (run 28: 5,432 s, with the trials above beside it)

- ``route_eco``: the step found 135 port registers at -1.106 ..
  +0.459 ns about the mean (flow SDC, droute's SPEF); two tree buffers
  (``clkbuf_4``, ``clkbuf_16``) in front of ``delaybuf_136_clk_core``
  took the 109 below it to -0.539 .. +0.420 ns; of the nine port
  registers then more than 0.45 ns early, eight got one or two clock
  cells (nine in all), seven of them to within 0.45 ns; ``bin_r_write_data[22]`` (launch
  slack 0.099 ns) and ``u_subtractor.aligned_real[2]`` (input hold
  0.012 ns after two) stayed at -0.700 and -0.558 ns. ``ref_ready``,
  ``imag_sum_row[25]`` and ``imag_carry_row[26]`` got buffers of their
  own for failing setup paths. 72 detoured drivers buffered, 326 cells
  added, 715 resized, 477 moved, 2,356 nets routed again; the router
  left 83,198 violations (run 28: 82,293) and 1,269 nets break an
  antenna rule.
- ``route_eco2``: the step found the 135 port registers at -0.587 ..
  +0.725 ns about the mean (first round's SPEF); no tree buffer and no
  clock cell lessened it (one register more than 0.45 ns early), and one
  port register that captures a failing setup path got a buffer of its
  own. The router left 16,988 violations (run 28: 17,101).
- ``route_final``: round 0 found 3 hold misses (worst -0.013 ns at ff on
  ``u_output_framer.status_held[22]``'s SCD pin), added 36 cells and
  routed 71 nets again (the router left 16,710 violations); round 1
  found none. 1,529 pins over the slew or capacitance limit at ss on
  that extraction (flow SDC; run 28: 1,552).
- Finish 63 s and GDS 16 s.
- ``make check-macro-drc`` on run 30's final GDS: FAIL, 824 markers in 8
  of 8 clips (3,396 in the clip-edge band left out). W1's clip holds
  via2.1a at (1560.053, 698.745) and via3.2 at (1559.705, 698.655), W0's
  via2.2 at (201.148, 644.457): three of the places that the faults
  were reported at on e6db1f8's GDS.
- ``make signoff-run`` on run 30's GDS (signoff 1.6d): SIGNOFF OPEN,
  22 checks pass; open: routing, antenna, drc, lvs, slack, clocks,
  electrical. From its report:

  ================================  ==========================  ===========
  figure                            run 30                      run 28
  ================================  ==========================  ===========
  setup at ss, func                 -1.270 ns, 63 endpoints     -1.205 ns
  hold, worst of ss/tt/ff           +0.050 ns (ff)              +0.050 ns
  shift setup / recovery, ss        +0.120 / +0.015 ns          +0.109 / pass
  port skew clk_core, ss / tt       0.701 / 0.370 ns            1.068 / 0.582
  port skew clk_core, shift, ss     1.452 ns (limit 1.5)        passes
  clock slew at tt                  396.5 ps on 69 pins         397 ps, 64
  router violations (listing)       15,995                      15,364
  DRC markers                       2,650                       2,678
  LVS shorts / SRAM-edge wires      175 / 580                   170 / 592
  antenna nets                      1,269                       1,271
  slew / capacitance pins at ss     1,506 / 22                  1,531 / 21
  ================================  ==========================  ===========

  The port register step took clk_core's port skew at tt within 0.5 ns
  and at ss from 1.068 to 0.701 ns (9 of 135 port registers over, the
  worst now late: ``u_sram_m1.p0_data_pin[28]`` at 6.327 ns against the
  mean 5.626 ns). Setup at ss lost 0.065 ns on the same path as run 28.
  Router violations rose by 631 and stay past run 27's 14,693.
- Own checks (``make signoff-own``) on run 30: scan shift (17 chains,
  7,483 flops), utilization, clk_dec insertion (2.896 ns), the
  pass-through stages, the four-state outputs and the self-tests pass;
  the DRC over the SRAMs fails (824 markers, above), so the target fails.
  ``make handoff`` wrote the 13 views of ``pcc`` from run 30's database.

Routes through the SRAMs
------------------------

The via2 and via3 faults that the DRC over the SRAMs finds in W1 are
router violations that the router could not clear. At (1560.05, 698.70),
113 um inside W1, net ``net1798`` (a repeater net from ``wire1816`` to
``wire1815``) runs north over W1 on met5 in the non-preferred direction,
meets a horizontal met5 strap, and drops to met2 through a via2 and via3
stack to pass under it, inside the macro's met1 to met4 obstruction;
``route_final_drc.rpt`` lists those shapes as shorts with
``u_sram_w1.u_macro``. Counted over the router's reports, markers with an
SRAM instance among their sources were 1,414 on 120 nets after detailed
routing (run 29's droute), 2,558 on 147 nets after the first route ECO
round, 2,112 on 123 after the second and 2,295 on 136 after
``route_final``; 39 of the last nets have none on the detailed routes,
among them the port registers' own clock nets (``clknet_3_0_0`` and
``clknet_3_4_0_clk_core_port``). The second full global route's
congestion report (``reroute_congestion.rpt``, 1,368 entries, 1,397
cells of overflow in all) puts 924 of them over the macros' outlines,
871 of those vertical (V0 254, W0 241, M1 162, W1 95), against 473 in
the streets: nets that the global router
sends north-south across a macro have no vertical layer there, since met4
is obstructed and met5 runs east-west between the straps. The DRC faults
inside the SRAMs therefore come from the same global overflow as the
rest of the router's violations; no router setting of the stages after
global routing removes them.

ECO on run 30's base
--------------------

``make -o eco-points -o eco-synth -o eco-sources eco-gds`` (14 threads,
held-net router, three router iterations a run), then ``make
signoff-run-eco ECO_CORES=8``, ``make signoff-own-eco`` and ``make
handoff-eco``. Three passes of the stage, each with the mends that the
one before showed:

- Stage of commit ``0839757``: stopped in the first closing round with
  "no single timing pin named u_sram_w2.u_macro/dout1[18]", a new
  capacitance fault on an SRAM output whose name the lookup escaped as a
  register's. Mended in ``be10be3`` (the name as written, when the escaped
  one finds nothing).
- Stage of commit ``be10be3`` (layout 2,693 s): 848 short markers on the
  changed nets after the first held-net run of 142 nets (1,117 router
  violations), 1,052 after the last; closing rounds at -1.319, -0.681 and
  -0.607 ns through the patch. Sign-off: SIGNOFF OPEN, 23 checks pass;
  setup at ss -1.294 ns (the base's path), hold -0.044 ns at ff on one
  endpoint (``m0_p0_read_data[4]`` to ``u_power_update.previous[12]``),
  shift setup -0.607 ns from ``rst_core_n`` to the adapt registers, shift
  recovery -0.076 ns on 26 endpoints; routing 15,813, DRC 2,731, LVS 213
  shorts, 1,261 antenna nets, none new. The hold miss came from the
  second round's electrical repair, which gave ``wire3891`` a ``buf_16``
  for a new slew fault at ``previous[12]``'s D pin; the closing rounds
  then repaired hold only through the patch. The recovery miss came from
  net3127, the reset net that the new adapt registers join: 36
  pre-emptive diodes and the four registers took its load from 142 to
  198 fF (the base's path to ``freeze_active`` has +0.055 ns by an STA
  run on the base with sign-off's SPEF). Mended in ``6c54b0e``.
- A second variant of that stage with ``ECO_HELD_ROUTE=0`` (the router
  in the stage's session, over every net), in ``build/eco/flow_h0``: its
  first router run left 3,537 short markers on the changed nets against
  the held-net router's 848. It was stopped there.
- Stage of commit ``6c54b0e`` (layout 2,571 s): 19 diodes in all; the
  closing rounds read -1.113, -0.609 and -0.589 ns through the patch,
  round 1 placed one hold delay cell for a base endpoint; 1,219 short
  markers on the changed nets. Sign-off: SIGNOFF OPEN, 23 checks pass
  (among them equivalence with the changed RTL, frozen, parasitics, the
  bench, mutants and goals: 85 cells added, 31 moved); hold passes at
  every corner in both modes; setup at ss -1.277 ns (the base's path;
  run 24's base gave -1.354 ns), shift setup -0.589 ns (4 endpoints),
  shift recovery -0.030 ns (6 endpoints, ``align_down``); port skew on
  clk_core 0.699 ns at ss; routing 15,982, DRC 2,778, LVS 219 shorts and
  589 SRAM-edge wires, 1,263 antenna nets of which 4 the base lacks
  (``_15488_``, ``_15489_``, ``_15491_`` at ``_60942_``'s inputs and
  ``net2512``), 22 pins over the slew or capacitance limit at ss that
  the base lacks (on two nets: ``_47620_`` and ``_47631_``, ``nor4_4``
  gates of the base that drive new loads). The four antenna nets were
  routed by the fifth router run, whose antenna check read no result: the
  check took its count from the ANT-0002 log line, which OpenROAD's
  logger stops after 1,000 messages of one kind (``message limit (1000)
  reached`` in the stage's log). Mended in ``aac4c3b``: the count is
  ``check_antennas``'s return value. Own checks: scan shift (17 chains,
  7,487 flops), clk_dec insertion, pass-through and four-state pass; the
  DRC over the SRAMs fails with 881 markers (base 824).

- Stage of commit ``aac4c3b`` (layout 3,197 s), the one that the
  hand-off and the figures of ``pcc_eco`` come from: the same closing
  rounds (-1.113, -0.609, -0.589 ns through the patch, one hold delay
  cell in round 1); the fifth router run now found 4 antenna violations,
  and a sixth run routed them with diodes (31 diodes in all). Sign-off:
  SIGNOFF OPEN, 23 checks pass (mutants 27 of 30 and 17 of 20; 85 cells
  added and 31 moved by the command's count); hold +0.111, +0.056 and
  +0.050 ns at ss, tt and ff in both modes; setup at ss -1.277 ns on the
  base's path; shift setup -0.589 ns (4 endpoints); shift recovery
  -0.030 ns (6 endpoints): net3127 carries the four new registers, 165 fF
  against the base's 142 fF, and ``freeze_active`` reads -0.003 ns
  against +0.055 ns on the base; routing 16,001 (base 15,995), DRC 2,774
  (2,650), LVS 215 shorts and 589 SRAM-edge wires (175 and 580), 1,259
  antenna nets with none that the base lacks, 1,507 slew or capacitance
  pins at ss with 24 that the base lacks. Own checks: scan shift, clk_dec
  insertion, pass-through and four-state pass; the DRC over the SRAMs
  fails with 881 markers in 8 of 8 clips. ``make handoff-eco`` wrote the
  13 views.

.. image:: pcc_routed_run30.png
