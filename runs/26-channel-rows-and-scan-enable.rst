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
``rst_core_n`` passed at ss after run 24's route ECO rounds; whether
run 26's rounds close it was not seen. Its worst ``scan_en``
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

Where run 26 stands
-------------------

The route ECO's first round (``route_eco``) was running when this record
landed. Its log so far::

    route_eco: 563 repeaters on failing setup paths, 9 moved towards the line between driver and loads
    route_eco: 133 cells added, 699 resized, 448 moved
    route_eco: 1941 nets routed again
    route_eco: 207 nets routed again held to the box of their pins
    route_eco: DRT-1231 on u_engine0.u_sequencer.read_group\[3\]$_DFFE_PN0P_/RESET_B, wires of net3062 destroyed

and its detailed router was started again after the last line, as the
stage does on DRT-1231; the second round, finish, sign-off of both
revisions, the ECO, the own checks and the hand-off views were not run. No
sign-off figure of the committed floorplan or of the committed shift SDC
exists yet.
