Run 30: sign-off's port registers in the route ECO, a held-net router for the ECO
=================================================================================

Run 30 starts from run 29's detailed routes (the build folder kept them),
whose stages up to detailed routing are run 26's and 28's. It runs the
two route ECO rounds with the port register step of commit ``7dbc477``,
then ``route_final``, finish and the GDS, with ``make flow-final``, 14
threads for routing. Beside it: the ECO layout stage's hold loop mended,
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
- ``make signoff-run`` was started on run 30's GDS and had not finished
  when this record was written. Its clocks check had: port skew on
  clk_core in func at ss 0.701 ns (9 of 135 port registers over 0.5 ns,
  worst ``u_sram_m1.p0_data_pin[28]`` at 6.327 ns, 0.701 ns after the
  mean of 5.626 ns; run 28: 1.068 ns), and clock slew at tt 396.52 ps on
  69 of 7,606 pins (run 28: 397 ps on 64). Its routing, DRC, LVS,
  antenna and slack figures are not in this record. The ECO stage was
  not run on run 30's base.

.. image:: pcc_routed_run30.png
