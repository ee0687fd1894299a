Run 28: port registers' clocks, pin lookup by object, rerouted base nets in the ECO
==================================================================================

Run 27 left setup at ss at -2.125 ns for ``pcc`` and -2.962 ns for
``pcc_eco`` (run 24: -1.352 and -1.354 ns), ``pcc_eco`` shift setup from
``rst_core_n`` at -0.585 ns, port skew past the figures listed at run 26,
and an ECO whose router runs left base nets that no change touched worse
than the base. This record gives the changes, the base flow's run from
the first route ECO round (run 28), the ECO laid out on it, and both
sign-offs.

Changes
-------

- Pin lookup. ``flow/route_eco.tcl`` and ``eco/layout.tcl`` found the
  database instance of a timing pin with ``findInst`` on the timer's name.
  The timer gives ``u_bin_processor.u_power_update.previous[11]$_DFF_P_``,
  the database keeps ``previous\[11\]$_DFF_P_``, so every register with a
  bus index was skipped: by the ECO's register rule and by ``route_eco``'s
  collection of detoured nets on failing paths. Both now map the pin with
  ``sta::sta_to_db_pin``. An STA session on run 27's final database showed
  ``findInst`` returning NULL for the timer's name and the mapping by
  object returning the instance, and ``replace_cell`` on the database's
  name changing the timer's cell as well.
- Port registers' clocks (``flow/port_clocks.tcl``, run by ``route_eco``
  in both rounds). The tree stage builds the clock gates' tree and the
  ungated registers' tree to one latency at the gates' clock pins, so the
  ungated registers, every port register among them, are clocked ahead of
  the gated ones. The step puts clock buffers in front of the port
  registers' common tree buffer (``clkbuf_0_clk_core_port_regs``), one at a
  time, each of the master that leaves the port registers' largest
  distance from the mean arrival at ss smallest, until none lessens it.
  Then a port register that still captures a failing setup path ahead of
  the mean gets buffers of its own in front of its clock pin, while it
  stays within 0.45 ns of the mean, the paths that it launches keep more
  slack than the endpoint, and its D pin keeps hold at every corner. On
  run 27's final routes with sign-off's SPEF and the flow SDC, a trial of
  both steps took the port registers from -0.973 .. -0.068 ns to
  -0.460 .. +0.445 ns about the mean and ``ref_ready``'s setup from
  -1.682 to -1.348 ns.
- Long-wire buffers. ``route_eco`` buffers a failing path's driver whose
  output slew at ss passes the SDC's ``max_transition`` of 1.0 ns (it was
  1.5 ns); on run 27's routes the ``xnor2_4`` before
  ``stage1_power[30]`` drove 107 fF at 1.20 ns.
- ``route_final`` lists the pins over the slew and capacitance limits at ss
  on its last extraction (``route_final_electrical.rpt``), read by the ECO.
  ``make electrical-read-selftest`` (in the CI's flow checks) gives the
  reader a report with an unparsable violator line, and it stops on it.
- ECO layout: after every router run, a base net whose wire differs from
  the base's (the sorted entries of its encoding, without short and
  junction entries) joins the changed nets and is checked as they are;
  the closing rounds give the driver of a new slew or capacitance fault at
  ss the strongest drive of its function; ``eco.rpt`` lists the registers
  that the register rule changed, the drivers resized for electrical
  faults, the faults left, and the router's short markers on changed
  nets; up to two closing repairs.

Run 28
------

``make flow-final`` from the stamps of run 26 (synthesis to detailed
routing valid) ran the two route ECO rounds, ``route_final``, finish and
GDS::

    route_eco 5,432 s, route_eco2 3,279 s, route_final 1,980 s, finish 60 s, gds 13 s

- ``route_eco``: two tree buffers (``clkbuf_4``, ``clkbuf_16``) took the
  port registers from -0.886 .. +0.073 ns to -0.551 .. +0.408 ns about the
  mean (flow SDC, droute's SPEF), and ``ref_ready`` got three buffers of
  its own (setup at its D pin -2.643 to -2.101 ns on those parasitics);
  72 drivers on failing paths were buffered (10 at run 27's 1.5 ns); the
  router left 82,293 violations.
- ``route_eco2``: one more tree buffer (``clkbuf_8``), six long-wire
  buffers; the router left 17,101 violations.
- ``route_final``: round 0 found 7 hold misses (worst -0.032 ns at ff on
  ``fe_w2_write_data[30]``), added 12 cells and routed 24 nets again;
  round 1 found none. 1,552 pins over the slew or capacitance limit at ss
  on that extraction (flow SDC).

Sign-off of pcc
---------------

``make signoff-run``::

    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

============================== ===================== =====================
figure                         run 27                run 28
============================== ===================== =====================
setup, func, ss                -2.125 ns (48)        -1.205 ns (63 of
                                                     16,169)
setup, func, tt / ff           +1.626 / +3.186 ns    +2.093 / +3.545 ns
hold, ss / tt / ff             +0.124 / +0.056 /     +0.104 / +0.052 /
                               +0.049 ns             +0.050 ns
shift setup, ss                +0.138 ns             +0.109 ns
port skew clk_core, ss / tt    0.924 / 0.513 ns      1.068 / 0.582 ns
port skew in shift, ss         1.534 ns (fails)      within 1.5 ns
command's routing listing      14,693                15,364
DRC markers                    2,525                 2,678
LVS shorts / SRAM-edge         183 / 635             170 / 592
antenna nets                   1,274                 1,271
slew / capacitance pins, ss    1,630 / 24            1,531 / 21
cell area                      695,461 um2           698,182 um2
============================== ===================== =====================

Setup at ss now passes run 24's -1.352 ns; the worst path is
``power_sum_row[8]`` to ``stage1_power[31]``. Port skew in func got
worse: the worst port register is ``u_sram_w2.p0_data_pin[24]`` at
4.583 ns against the mean 5.651 ns. The flow's step found 103 port
registers (registers that a data port reaches or that reach one, by the
flow SDC's paths), all below ``clkbuf_0_clk_core_port_regs``; sign-off
counts 135, and the ones that the step did not delay stayed early while
the mean moved 0.14 ns later. The step's set of port registers must be
sign-off's; that is not done.

.. image:: pcc_routed_run28.png

The ECO on run 28's base
------------------------

``make -o eco-points -o eco-synth -o eco-sources eco-gds`` (14 threads,
beside the sign-off of ``pcc``) stopped with a segmentation fault after
its first hold repair on placement estimates had put in three delay cells
(``eco_hold_delay_0`` to ``_2``), in the loop's next path search: the same
kind of fault as in run 27's record (a timer path object read after the
netlist changed). ``pcc_eco`` was not laid out or signed off on run 28's
base; its last sign-off is on run 27's base (run 27's record).

A trial of the new ECO stage on run 27's base (6 threads, outside make,
``build`` of this session) ran through: the register rule gave
``previous[11]`` an ``sdfxtp_4``; the closing rounds read the patch at
-4.757, -0.597 and -0.567 ns at ss (flow SDC; the last from ``rst_core_n``
to ``adapt[13]``) and clk_core at -1.687 ns; 306 base nets that a router
run rerouted were checked as changed nets; no changed net broke an antenna
rule after the last run; 112 pins over the slew or capacitance limit at
ss that the base's list lacks remained after two repairs, and the router's
last report had 532 short markers on changed nets. It was not signed off.

``make signoff-own`` and ``make handoff`` were not run on run 28.
