Run 13: drivers for the SRAM address and mask pins
==================================================

The SRAM's Liberty view puts a 0.04 ns maximum transition on ``addr0``,
``addr1`` and ``wmask0``, each a 6.89 fF pin. The flow repairs to a relaxed
copy of that view (0.25 ns), and the sign-off configuration lists the pins
as ones that no sky130hd cell can meet. The design review held that an
``inv_16`` meets 0.04 ns at ss with up to about 7.7 fF of wire. We measured
what each strong cell reaches, chose a driver chain, and wrote
``flow/sram_drivers.tcl`` to place one chain beside every driven pin.

The SRAM limit is on a different scale
--------------------------------------

The SRAM view measures transition from 10 to 90%, the sky130hd libraries
from 20 to 80%. OpenSTA converts the driver's slew to the load's
thresholds, so the transition seen at the SRAM pin is 0.8/0.6 = 1.33 times
the driver's table value. The 0.04 ns limit is therefore 0.030 ns on the
cell's own tables. ``report_dcalc`` on an ``inv_16`` with 9 fF of load
shows it::

    A v -> Y ^   input_net_transition = 0.0479   Slew = 0.0336
    sram/addr0[2]  ^ 0.05:0.05  v 0.04:0.04      (slow corner)

The review read 0.04 ns from the ``inv_16`` table directly. On the
common scale the ``inv_16`` rise never gets under 0.043 ns at the pin.
Only ``clkinv_16``, whose rise and fall are balanced, gets under 0.04 ns
with room to spare (``clkinv_8`` just reaches it at 10 um).

How it was measured
-------------------

- One SRAM in an empty floorplan with the flow's LEF views and the flow's
  ``read_corners`` (ss_100C_1v60 and the SRAM's typical view). The chain
  drives ``addr0[2]`` over a straight run of 10 to 80 um, estimated by
  ``estimate_parasitics -placement`` with ``set_wire_rc -signal -layer``
  met2 or met3 at the platform's ``setRC.tcl`` values.
- The chain starts with a ``buf_4`` whose input has a 0.3 ns transition
  (the figures move by under 1 ps between 0.3 and 1.0 ns). Inverting
  candidates get a previous inverter 5 um before them, the best of
  ``inv_4`` to ``clkinv_16``. Buffers, which have their own input stage,
  follow the ``buf_4`` directly.
- The figure is the larger of rise and fall at the SRAM pin, at the slow
  corner, as OpenSTA reports it on the pin's 10 to 90% scale.

Best transition at the pin (ns, ss)
-----------------------------------

=========== ============ ================================== ==================================
last cell   previous     met2: 10 / 20 / 30 / 40 / 60 / 80  met3: 10 / 20 / 30 / 40 / 60 / 80
=========== ============ ================================== ==================================
clkinv_16   inv_16       .036 .038 .039 .041 .044 .047      .037 .040 .042 .045 .050 .054
clkinv_8    clkinv_16    .040 .043 .045 .048 .054 .060      .042 .046 .050 .055 .065 .075
inv_16      inv_12       .043 .045 .047 .050 .054 .058      .044 .048 .051 .055 .061 .068
inv_12      inv_12       .045 .047 .050 .053 .058 .063      .046 .050 .055 .059 .067 .076
inv_8       inv_8        .049 .052 .056 .060 .067 .075      .051 .057 .063 .069 .081 .094
buf_12      buf_4        .059 .061 .065 .067 .073 .078      .060 .065 .069 .073 .082 .090
buf_16      buf_4        .063 .065 .068 .071 .075 .080      .064 .069 .072 .076 .084 .091
buf_8       buf_4        .062 .066 .070 .074 .082 .089      .064 .071 .077 .083 .095 .108
bufinv_16   clkinv_16    .066 .069 .071 .073 .078 .082      .067 .071 .075 .079 .086 .093
bufbuf_16   buf_4        .067 .070 .072 .075 .080 .084      .069 .073 .077 .080 .087 .095
clkbuf_16   buf_4        .070 .073 .075 .077 .082 .086      .071 .075 .079 .082 .090 .097
clkbuf_8    buf_4        .077 .081 .085 .089 .096 .105      .079 .085 .092 .098 .111 .124
=========== ============ ================================== ==================================

- No buffer comes near 0.04 ns. Their output stage follows an internal
  stage, and their floor at a 6.89 fF load is already 0.05 to 0.06 ns.
- ``clkinv_16`` meets 0.04 ns up to about 35 um of met2 or 22 um of met3,
  and only when its input is sharp. A ``clkinv_16`` fed by an ``inv_8``
  (0.11 ns at its input) gives 0.044 ns at 10 um of met3, and one whose
  previous inverter itself sees 0.5 ns gives 0.050 ns.
- The chain is therefore ``buf_4``, ``inv_16``, ``clkinv_16``. The
  ``buf_4`` isolates the register's net, and the ``inv_16`` gives the last
  cell 0.05 to 0.08 ns at its input. Larger first buffers gain under 1 ps.
- The reach is set to 20 um from the last cell's output to the pin, which
  holds 0.040 ns on met3, the worst of the three layers the flow estimates
  with (met1 lies between met2 and met3). The 35 um in the review's fix
  holds on met2 only.

The procedure
-------------

``drive_sram_pins`` takes an optional report file. On a placed database
with timing loaded, it finds every ``addr0``, ``addr1`` and ``wmask0`` pin
of each SRAM whose net is not driven by a tie cell, and gives it a chain of
its own (``sram_drive_<instance>_<pin>_buffer``, ``_inverter``,
``_driver``). The last cells of all pins are placed first, at the free
site nearest the pin on the pin's side of the macro (a gap band, a street
or the channel). The other two follow toward the logic. All three stand
FIRM, clear of tap cells, so the caller's ``detailed_placement`` moves
their neighbours. The inverters and the chain's nets are dont_touch. The
``buffer`` is left free, because a dont_touch load on the register's net
stopped ``repair_design``::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_sram_w2.p1_address_pin\[7\]

A pin whose net the chain's last cell already drives within reach is
reported as kept, so a second call adds nothing. The caller runs
``global_connect`` for the new cells' supplies.

Test on tree-stage databases
----------------------------

Copies of ``cts.odb`` of trials t16 (the three-row floorplan with its gap
bands) and t14 (an earlier variant of it) were read with
``constraints/flow.sdc`` after the tree. The procedure was called, the
design legalized with the tree stage's reach, and the procedure called
again. On t16::

    sram_drivers: 149 pins: 149 inserted, 0 kept, 0 moved, 0 beyond 20 um
    max displacement           37.3 u
    sram_drivers: 149 pins: 0 inserted, 149 kept, 0 moved, 0 beyond 20 um

``check_placement`` passed on both. Figures on t16 with
``estimate_parasitics -placement``, transition and setup slack at ss and
hold slack at ff, at the SRAM pins:

=============== ===== =============== =============== =========== ============= ===============
pins            count transition      transition      distance    setup slack   hold slack
                      before (ns)     after (ns)      after (um)  worst (ns)    worst (ns)
=============== ===== =============== =============== =========== ============= ===============
west short edge 56    0.210 - 0.324   0.0368 - 0.0374 11.1 - 14.5 9.08 to 8.51  0.063 to 0.220
east short edge 25    0.080 - 0.261   0.0369 - 0.0371 11.2 - 12.4 9.51 to 9.01  0.052 to 0.217
south long edge 58    0.114 - 0.390   0.0365 - 0.0379 8.7 - 17.0  8.61 to 7.99  0.086 to 0.246
north long edge 10    0.079 - 0.340   0.0363 - 0.0373 7.8 - 13.6  8.82 to 8.27  0.180 to 0.353
all             149   0.079 - 0.390   0.0363 - 0.0379 7.8 - 17.0  8.61 to 7.99  0.052 to 0.217
=============== ===== =============== =============== =========== ============= ===============

- No pin met 0.04 ns before and every pin does after, on both databases.
  The worst is ``u_sram_v1.u_macro/wmask0[0]`` (0.0379 ns at 17.0 um on
  t16, 0.0380 ns at 17.3 um on t14), on the south edge, where six pins lie
  within 29 um and the last cells stack three rows deep.
- Setup slack at the SRAM pins falls by 0.32 to 0.87 ns (0.49 ns on
  average), because the chain adds about 0.5 ns behind the ``clkbuf_1``
  wire buffers that repair had put at the pins. The worst pin keeps
  7.99 ns. Hold slack at the pins rises by about 0.2 ns, so hold repair
  will need fewer delay cells there.
- The rest of the design moves only through the legalization's
  displacements:

  ======================== ============================== ==============================
  t16                      before                         after
  ======================== ============================== ==============================
  clk_core setup, ss       -0.083 ns, TNS -0.244 ns, 8    -0.081 ns, TNS -0.522 ns, 13
  clk_core hold, ff        +0.050 ns                      +0.037 ns
  slew violators (flow)    72                             41
  ======================== ============================== ==============================

  On t14 the same figures went from -1.100 to -1.096 ns (TNS -11.8 to
  -12.2 ns) and from 50 to 17 slew violators. The violators that go are the
  SRAM pins over the flow's relaxed 0.25 ns.
- Read against the kit's own view (0.04 ns), neither database with the
  chains shows an SRAM pin over the limit. ``repair_design`` on t14 with
  that view did not stop with RSZ-0090, with the chains or without them.
  Without them it found 168 violations, inserted 152 buffers and left all
  149 pins at 0.20 to 0.22 ns.

At the repair stage
-------------------

The procedure was also called on a copy of t14's ``place.odb``, with the
kit's 0.04 ns view read in place of the flow's copy, ahead of the repair
stage's ``buffer_ports``, tie repair and ``repair_design``. Repair ran to
the end on one thread, without RSZ-0090 or RSZ-3006::

    [INFO RSZ-0034] Found 6388 slew violations.
    [INFO RSZ-0038] Inserted 4672 buffers in 5380 nets.
    sram_drivers: 149 pins: 0 inserted, 149 kept, 0 moved, 0 beyond 20 um

Afterwards no SRAM pin was over 0.04 ns. With the chains placed before
the first ``repair_design``, the flow can read the limit as the kit gives
it.

What this means for sign-off
----------------------------

- Once the flow places the chains, the pins meet the Liberty limit, and the
  ``[[timing.macro_pin]]`` entry can go. A pin that still misses after
  extraction stays listed, with its measured figure as the reason.
- OpenSTA takes ``set_max_transition`` only on the design, ports and clocks
  (``STA-0100 unsupported object type Pin``), so the SDC cannot hold single
  macro pins to their own bar. The design's 1.0 ns stays, and the pins are
  held by their Liberty limit.

Not run
-------

- Routing and extraction. Every figure here comes from placement estimates;
  the margin is 2 ps on the worst pin, so the electrical check of a routed,
  extracted run decides.
- The SRAM view is typical only. Its pin capacitance and the 0.04 ns limit
  both come from it, so the SRAM figures above are estimates.
- A full flow with the procedure wired in. It was called on two
  tree-stage databases and one placed database, from scratch scripts, not
  inside ``flow/repair.tcl`` or ``flow/cts.tcl``. Timing repair after the
  chains was not run.
- The fast corner's transitions, which are lower at every pin.
