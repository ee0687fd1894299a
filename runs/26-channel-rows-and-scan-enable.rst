Run 26: the channel's third row opened, and scan_en timed in shift
===================================================================

Two checks held less than their documents said: the floorplan check held
two open channel rows where the settings and the floorplan note have
three, and no sign-off mode timed ``scan_en``. This record gives what the
checks found, the changes, and run 26, the flow rebuilt from synthesis on
an empty build folder with both changes.

Channel rows
------------

The floorplan check (``scripts/check_floorplan.py``) now reads
``channel_rows`` from ``flow/settings.tcl`` and requires that many free
rows under each south macro's halo, as it reads the gap and the halo. On
the placed database of the committed flow (commit ``f949a17``'s scripts,
rebuilt here) it failed::

    PASS settings: 3 channel rows open to placement
    FAIL channel: 15 rows of 15 under u_sram_v0, 2 of 3 beside the halo open to placement
    FAIL channel: 15 rows of 15 under u_sram_v1, 2 of 3 beside the halo open to placement
    FAIL channel: 15 rows of 15 under u_sram_w2, 2 of 3 beside the halo open to placement

The south row stands at y = 53.46 um and its halo ends at 48.46 um. The
rows start at the core's edge, 5.44 um, every 2.72 um, so the top row
under the halo ends at 46.24 um. The floorplan script ended the channel's
soft blockage three row heights under the halo's edge, at 40.30 um, which
covered 2.22 of the third row's 2.72 um (38.08 to 40.80 um). It now ends
the blockage three rows under the top row, at 38.08 um, and on run 26's
placement the check passes, 3 of 3 under each south macro.

``make check-floorplan-selftest`` rejects a hard blockage over the third
row under V0 (``2 of 3 beside the halo``), ``channel_rows`` set to 1
(``FAIL settings: 1 channel rows open to placement``) and, as before, the
whole channel blocked (``0 of 3``).

Scan enable
-----------

The shift SDC held ``scan_en`` at 1 and the functional SDC at 0, so no
signed-off figure covered its paths to the SE pins of the 7,483 scan flops
and the test enables of the clock gates. The shift SDC now holds only
``test_mode`` and times ``scan_en`` as an input from a ``buf_2``, 0 to
20 ns after ``clk_core``'s mean port-register arrival, the scan ports'
shift budget. With ``scan_en`` free, the shift mode times the capture
paths at the shift clocks too.

A first form timed it against both clocks, with a false path from each
clock through ``scan_en`` to the other's registers. ``signoff run
--early`` on run 26's placed database failed it::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 7 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:23, set_false_path at constraints/shift.sdc:24
    FAIL  constrained  18 of 19 items passed
            fail crossings/shift: clk_core to clk_dec: no bound on the paths to pt_credit_out[0]$_DFF_PN0_/SCE, pt_credit_out[1]$_DFF_PN0_/SCE and 268 more; clk_dec to clk_core: no bound on the paths to adapt[0]$_DFF_PN0_/SCE, adapt[10]$_DFF_PN0_/SCE and 7334 more

Shift times the two clocks together, so one budget against ``clk_core``
times the ``clk_dec`` registers as well. With that form the early run
passes exceptions, constrained and sdc, and ``signoff run --only
crossings -D stage=place`` passes (``static/scan_en``, held in func alone:
0 crossings).

A trial on run 26's tree database (``cts.odb``, placement parasitics,
one corner a session, the committed shift SDC against the form with both
clocks and no false paths) read the ``scan_en`` paths::

    scan_en to            clk_core only          both clocks
    clk_core, hold, ss    +0.16 ns               -1.69 ns
    clk_core, hold, ff    +0.21 ns               -0.76 ns
    clk_dec, hold, ss     +5.95 ns               +4.11 ns
    clk_core, setup, ss   +19.84 ns              +19.84 ns
    clk_dec, setup, ss    +19.34 ns              +19.34 ns

The worst hold path runs from the pin through ``input203``, ``fanout4519``
and ``load_slew4520`` (1.23 ns at ss) to V0's port-0 address registers
beside the west edge, whose clock arrives at 5.65 ns, 1.32 ns after the
reference register's (4.33 ns). Counted from ``clk_dec``'s reference
(2.48 ns at ss, 1.85 ns before ``clk_core``'s), the same change of
``scan_en`` would be held to come 1.85 ns later at every ``clk_core``
register than ``clk_core``'s own budget asks; the form with both clocks
checks each change against the earlier of the two windows.

Run 26
------

The build folder was empty at the start of this session, so the flow of
commit ``323152e`` ran from synthesis, four threads a stage and 14 for
detailed routing. Its scripts are run 24's but for the channel's blockage
(the stage stamps now hash ``flow.sdc`` and the two files that it sources,
not the sign-off modes' SDC). The stages took::

    synth 178 s, floorplan 84 s, scan 6 s, taps 2 s, pdn 6 s, place 93 s, repair 2,915 s, detail 34 s,
    cts 764 s, route 2,722 s, route_repair 1,351 s, reroute 2,988 s, droute 5,126 s

with a CI run and the trials above beside the first stages. The stage
logs read::

    route: global routing overflow 3307
    reroute: global routing overflow 1525
    timing: slow max clk_core wns -2.611 tns -105.987 failing 280     (reroute, global-route estimate)
    timing: fast min clk_core wns -0.303 tns -6.080 failing 35
    droute: 12603 violations left by the router
    droute: 1263 nets break an antenna rule after detailed routing

Run 24 had 2,097 and 2,373 cells of overflow and 16,324 router
violations. The first route stopped on its own after 67 rounds (GRT-0230),
with 2,165 of its 3,307 cells on met4. Its congestion report, binned by
250 um square, sums to 3,197: 1,985 vertical in squares of zero capacity
over the macros, 1,176 in the north street's east end (x = 1,500 to
2,500 um, y = 1,000 to 1,250 um) and the south street's west end (x = 250 to 750 um, y = 250 to
750 um) 974. 97 cells of it lie in the south channel, under V0 and V1 (x = 221 to
932 um); whether the cells in the newly opened row cause them was not
looked at. The placement picture marks
the overflow of the first route (``make flow-picture
PICTURE_CONGESTION=build/flow/route_congestion.rpt``):

.. image:: pcc_congestion_run26.png

The detailed router went 79,077, 52,879, 52,511, 25,613,
16,356 and 12,603 over its six iterations (run 24: 83,391, 56,070 and
54,485 over the first three).

Scan enable on the detailed routes
----------------------------------

``signoff run signoff/pcc.toml --only slack -D stage=droute`` (a trial on
run 26's detailed routes before the route ECO rounds, not a sign-off)
lists, besides the functional misses that those rounds repair::

    fail recovery/shift/ss_100C_1v60: -1.3262 ns, rst_core_n to u_bin_processor.u_power_update.smooth_select[0]$_DFF_PN1_/SET_B; 441 of 1062 endpoints miss
    fail setup/shift/ss_100C_1v60: -0.29248 ns, rst_core_n to u_front_end.u_nco.u_window_gate.u_icg_copy262/GATE; 17 of 24087 endpoints miss
    fail hold/shift/ss_100C_1v60: -0.64402 ns, u_bin_processor.power_shift[2]$_DFFE_PN0P_/Q to u_bin_processor.u_power_update.scale_select[0]$_DFF_PN1_/D; 29 of 24087 endpoints miss

The shift mode now times 24,087 endpoints (the functional mode 16,167):
with ``scan_en`` free it times the capture paths, and its worst hold
misses are the functional mode's, on the same paths. Recovery from
``rst_core_n`` passed at ss after run 24's route ECO rounds, and passes
after run 26's (below). Its worst ``scan_en``
setup paths in the command's report have +17.17 ns (``clk_core``) and
+16.11 ns (``clk_dec``) at ss. An own STA session on the same SPEF files,
one corner a session, read the ``scan_en`` paths alone::

    scan_en to              ss           tt           ff
    clk_core, hold          +0.37 ns     +0.14 ns     +0.06 ns
    clk_dec, hold           +6.86 ns     +3.83 ns     +2.56 ns
    clk_core, setup         +17.31 ns    +22.96 ns    +25.42 ns
    clk_dec, setup          +16.96 ns    +22.61 ns    +25.18 ns

The worst hold endpoints at every corner are V0's port-0 address
registers (``u_sram_v0.p0_address_pin[5:7]``, SCE). The route ECO rounds
repair hold on the flow's SDC, which times ``scan_en`` at 0 ns against each
clock's mean arrival for its own domain's registers, the same relation as
the shift mode's for ``clk_core``.

The route ECO rounds and finish
-------------------------------

The flow's stamps of synthesis to detailed routing were still valid at
the start of the next session, so ``make flow-final`` went on from the
route ECO's first round, which the end of the session before had stopped
in its detailed router. The stages took::

    route_eco 4,191 s, route_eco2 3,217 s, finish 72 s, gds 13 s

(run 24: 3,202, 2,693 and 63 s). Their logs read::

    route_eco: 563 repeaters on failing setup paths, 9 moved towards the line between driver and loads
    route_eco: 10 detoured nets on failing setup paths buffered at their drivers
    route_eco: 10 hold cells on failing setup paths became sky130_fd_sc_hd__buf_2
    route_eco: 133 cells added, 699 resized, 448 moved
    route_eco: 1941 nets routed again
    route_eco: 207 nets routed again held to the box of their pins
    route_eco: DRT-1231 on u_engine0.u_sequencer.read_group\[3\]$_DFFE_PN0P_/RESET_B, wires of net3062 destroyed
    route_eco: 56756 violations left by the router
    route_eco: 1272 nets break an antenna rule after the ECO's routing

    route_eco2 (input, sign-off SPEF of the first round's routes):
      slow max clk_core wns -1.912 tns -38.858 failing 146
      typ min clk_core wns -0.278 tns -10.604 failing 115
      fast min clk_core wns -0.181 tns -6.502 failing 123
    route_eco: 257 repeaters on failing setup paths, 1 moved towards the line between driver and loads
    route_eco: 3 hold cells on failing setup paths became sky130_fd_sc_hd__buf_2
    route_eco: 116 cells added, 194 resized, 119 moved
    route_eco: 709 nets routed again
    route_eco: 17 nets routed again held to the box of their pins
    route_eco: 1 unrouted nets whose guides do not join their pins held to the box of their pins (net3326)
    route_eco: 15835 violations left by the router
    route_eco: 1275 nets break an antenna rule after the ECO's routing
    route_eco2 (after, the stage's own estimate): slow max clk_core wns -1.422 failing 10,
      fast min clk_core wns 0.050, typ min clk_core wns 0.054

The first round's detailed router, started again after DRT-1231, counted
83,949 violations in its first pass and 57,963 after its fifth (run 23's
first round: 40,567 left); the second round's went from 25,969 to 16,404.

Sign-off of pcc
---------------

``make signoff-run`` (``signoff run signoff/pcc.toml --record``, about 29
minutes) on run 26's final database::

    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

============================== ===================== =====================
figure                         run 24                run 26
============================== ===================== =====================
global routing overflow,       2,097 / 2,373         3,307 / 1,525
first / second route
detailed router, six passes    16,324                12,603
command's routing listing      17,855, of them       15,168, of them
                               14,305 shorts (4,083  12,031 shorts (2,774
                               on met5)              on met5)
DRC markers                    3,172 in 17 rules     2,611 in 17 rules
                                                     (m1.2 1,039, m2.2
                                                     683, m5.2 406, m3.2
                                                     266)
LVS                            185 shorts, 697       191 shorts, 635
                               SRAM-edge faults      SRAM-edge faults
antenna nets                   1,179                 1,275
setup, func, ss                -1.352 ns (55, TNS    -2.125 ns (47 of
                               -15.1 ns)             16,169, TNS -14.6 ns)
setup, func, tt / ff           +1.965 / +3.345 ns    +1.626 / +3.186 ns
hold, func and shift,          +0.178 / +0.084 /     +0.032 / -0.009 /
ss / tt / ff                   +0.048 ns             -0.032 ns (one
                                                     endpoint)
shift, ss                      setup -0.213 ns (3),  setup +0.137 ns,
                               recovery passes       recovery +0.249 ns
shift endpoints timed          not recorded          24,087 (func 16,167)
clk_core port skew, ss / tt    0.943 / 0.538 ns      0.923 / 0.512 ns
                               (func)                (func); shift ss
                                                     1.528 ns against 1.5
clock slew, tt                 530 ps on 58 pins     396 ps on 65 pins
slew and capacitance pins, ss  1,568 and 31          1,631 and 24
clk_dec insertion (own check)  2.942 ns              2.895 ns
static drop VDD / VSS          0.68% / 0.66%         0.68% / 0.64%
power (workload, tt)           152.6 mW              152.9 mW
cell area                      696,822 um2           695,429 um2
wire length (sign-off)         5.02 m                5.14 m
============================== ===================== =====================

Scan enable. The shift mode passes setup and recovery at every corner,
and its only hold miss is the functional mode's (below), so every
``scan_en`` path meets setup and hold at ss, tt and ff in the command's
run. An own STA session on the command's SPEF files, one corner a session
and the committed shift SDC (a trial beside sign-off, not a sign-off),
read the ``scan_en`` paths alone::

    scan_en to              ss           tt           ff
    clk_core, hold          +0.68 ns     +0.41 ns     +0.28 ns
    clk_dec, hold           +7.47 ns     +4.18 ns     +2.76 ns
    clk_core, setup         +18.68 ns    +23.62 ns    +25.79 ns
    clk_dec, setup          +17.64 ns    +22.97 ns    +25.38 ns

The worst hold endpoints are the SRAMs' write-enable and data registers
(``u_sram_m0.p0_write_n``, ``u_sram_w0.p0_data_pin[15]``, SCE); on the
detailed routes before the route ECO they were V0's address registers at
+0.37, +0.14 and +0.06 ns.

Hold. One endpoint misses at tt (-0.009 ns) and ff (-0.032 ns), in both
modes: ``m0_p0_read_data[4]`` to ``u_power_update.previous[12]``, through
``hold5501`` and ``wire3891`` (a ``buf_12`` driving 137 fF at ff), with
the capture clock 0.61 ns after the launch clock. ``hold5501`` was a
``dlygate4sd3_1`` on the detailed routes; the first route ECO round made
it a ``buf_2`` since it sat on a failing setup path, and neither round's
hold repair saw the miss: the second round's own timing after its routing,
on sign-off's SPEF of the first round's routes with placement estimates
on the nets that it changed, read +0.050 ns at ff, its hold margin.

Port skew in shift. With ``scan_en`` timed as an input, its 7,215
registers count as port registers of ``clk_core`` in shift, and the
command holds their clock arrivals within 1.5 ns of the mean (5.514 ns at
ss). Seven miss, worst ``u_weight_update.total_real[5]`` at 7.042 ns
(1.528 ns): the spread of the whole ``clk_core`` tree, which no mode
counted as port skew before.

The worst setup path is run 24's, ``ref_valid`` to ``ref_ready``
(-2.125 ns): the input delay counts from a launch clock arrival of
5.79 ns, and ``ref_ready``'s capture clock arrives at 4.65 ns after its
12.2 ns edge, through the port registers' own tree. Next are
``power_sum_row[8]`` to ``u_power_update.stage1_power[30]`` (-1.456 ns)
and ``u_front_end.sample_held`` to ``slack[31]`` (-1.008 ns).

The command's routing violations gather where run 24's did: 4,151 of the
15,168 lie in the 250 um square at x = 2,250 to 2,500 um, y = 1,000 to
1,250 um, where the north street meets the corridor, and 1,375 in the
square above it.

``make signoff-own`` passed (scan shift through 17 chains, 7,483 flops and
123 lockup latches; utilization 35.78% at the start; ``clk_dec``
insertion 2.895 ns; two pass-through stages on all 133 bits; four-state
outputs known after reset; each check's bad input rejected). ``make
handoff`` wrote the 13 views of ``pcc`` and ``make handoff-selftest``
passed. The routed picture (``make flow-routed-picture``):

.. image:: pcc_routed_run26.png

The ECO on run 26's base
------------------------

The ECO stage's first layout on run 26's final database (3,063 s) left 17
changed nets without wires: its last antenna round put a diode on
``u_power_update.previous[6]`` and routed the nets again globally, and no
router run followed. ``make signoff-run-eco`` failed parasitics on them
(``17 of 65809 loaded nets have no or partial parasitics``) and was
stopped after that check; ``make handoff-eco`` stopped on the same nets.
Commit ``d7b1ddf`` makes the last round add no diode, and the layout ran
again (3,058 s; 90 cells added, 3 base cells moved, 135 nets routed
again, one changed net left with an antenna violation). On it::

    SIGNOFF OPEN pcc_eco (not signed off): 23 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

``pcc_eco`` misses setup at ss by 2.124 ns (99 endpoints, TNS -68.1 ns;
the patch's own worst -2.057 ns, from ``previous[6]``), hold by 0.052 ns
at tt through the patch and 0.034 ns at ff on the base's path, and shift
setup by 0.640 ns from ``rst_core_n`` to the new registers; its shift
mode passes every ``scan_en`` path, as the base's does. The ECO note
(results on the run-26 base) gives the figures. ``make signoff-own-eco``
passed and ``make handoff-eco`` wrote its 13 views.
