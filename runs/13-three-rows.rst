Run 13: three macro rows
========================

Run 12 showed that the column floorplan cannot route. Run 13 replaces it
with three unrotated macro rows inside the same outline (doc/floorplan.rst)
and judges each variant at global routing of the tree's database, since
run 12 showed that placed-only trials mislead. The trials ran from the same
frozen netlist, each in a build folder of its own, with four threads.

Trials
------

All overflow figures are the global router's total after its 30 rounds,
with 0.45, 0.35, 0.10 and 0.10 of the capacity held back on met1 to met4
(run 12 held back 0.10 on each, so its figures are not comparable).

================================== ========= ========= ========= ==========
trial                              placed    repaired  after the setup WNS
                                                       tree      ss, tree
================================== ========= ========= ========= ==========
plan: W0 and W1 side by side, the  22,538    23,827    36,260    -1.429 ns
opening in the west (t14)
the same, clocks on met1 to met5   .         .         35,730    .
W0 and W1 at the row's ends, the   not run   not run   33,257    -0.995 ns
opening between them (t15)
the same with the corridor kept    not run   not run   43,710    -0.083 ns
out of global placement (t16)
t16 placed routability-driven      50,188    .         .         .
(t17)
================================== ========= ========= ========= ==========

The plan's arrangement overflowed most over W0 and W1 east of the opening,
where the middle row walls off the two streets, and at the north end of
the corridor, where engine 1's group buffers (``buffer_re``, ``buffer_im``)
had filled the corridor around the pass-through's first stage::

    u_passthrough.entry_data[]          2330 overflowing cells
    g_engine1.u_engine1.buffer_im[]     1469
    g_engine1.u_engine1.buffer_re[]     1147

Moving W0 to the west end and W1 to the east end put the opening in the
middle of the die, under the bin processor, and gave 33,257. Keeping the
corridor free of other logic made it worse, 43,710: engine 1 was pressed
into the streets around W1, which then overflowed by up to 880 a 100 um
square. The corridor keep-out was dropped. Routability-driven placement
lengthened the wire from 7.3 to 7.9 m and overflowed more when placed.

Placement seeded at the regions' spots was tried on the t15 floorplan. With
``-skip_initial_place`` the placer still drew the seeded clusters together
before spreading them, and the units ended where they had without seeds;
``-incremental`` skips a database whose cells are all placed. An inclusive
region for the front end's 779 registers at the west end of the south
street stopped the placer at once (GPL-0304, diverged at the initial
iteration, also with a smaller initial density penalty). None of the three
went into the flow, so the front end still lands at the east end of the
south street, and its ``ref_valid`` to ``ref_ready`` path is the worst
after the tree.

What the tree adds
------------------

In t14 the tree stage added 12,433 of overflow to the repaired placement
and 0.53 m of global route (7.35 to 7.88 m). The legalizer moved cells by at
most 199 um and 0.4 um on average, and the placement's half-perimeter
wirelength grew by 3.7%. The clock nets' guides make up 1.08 of the 17.96 m
of guide length (6%), and routing them on met1 to met5 instead of met3 to
met5 took off only 530 cells of overflow. The stage added 311 clock gate
copies, 1,686 tree buffers, 162 delay buffers and 707 hold buffers, all in
the streets beside the units they serve, so the tree adds its wire where
the streets are already full. The cause is the
streets' load, which the tree only raises: run 13's remaining overflow lies
over W0, W1, V0 and M1 and in the streets beside them, where the engines,
the bin processor and the front end sit (layout picture below).

.. image:: pcc_congestion_run13.png

Clock tree
----------

After the tree of t14 the ``clk_core`` sinks arrived at 4.88 ns on average
at ss (standard deviation 0.47 ns, 2.69 to 5.73 ns). The macro clock pins,
hung on the nearest ungated leaf, arrived early: R at 3.56 ns against 4.58
ns for the registers that drive its ports. The tree stage now hangs each
macro clock pin on the ungated leaf whose input arrives one buffer delay
ahead of the mean arrival of its port's registers, with delay cells where
needed. On the same database all 16 macro clock pins then came within
-0.12 to +0.45 ns of their registers (``cts_macro_clocks.rpt``).

Full pass
---------

The chosen floorplan (W0 and W1 at the ends of the middle row, the
corridor open) then ran from a clean build folder to GDS with the committed
flow, and ``make signoff-run`` and ``make signoff-own`` ran on it. The
repair stage put in the SRAM pin driver chains (runs/13-sram-pin-drivers.rst),
and the tree stage the matched macro clock pins.

::

    route: global routing overflow 32958
    route: timing repair left out, 32958 cells of overflow
    droute: 211945 violations left by the router
    droute: 1453 nets break an antenna rule after detailed routing
    SIGNOFF FAIL pcc (not signed off): 21 passed; failed: parasitics; open: routing,
    antenna, drc, lvs, slack, clocks, electrical

The parasitics check failed only on its stale pending row: every net now
has parasitics, and the row is gone. ``make signoff-run`` on the same
database with the pending list brought up to date then gave::

    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

The first attempt at detailed routing was stopped after two of four passes (349,638 violations after the first,
244,203 after the second), because its antenna repair would have routed the
whole die again. The stage now stops after two passes and repairs antennas
only on a clean route, and the rerun left 211,945. The grid check of a
first sign-off run found 1,192 supply pins open on the dont_touch driver
cells, which ``global_connect`` skips. Those pins were tied on the final
database by the step that ``flow/finish.tcl`` now carries, the DEF and GDS
written again from it, and the sign-off run repeated.

=============================== ================== ==================
figure                          run 12             run 13
=============================== ================== ==================
global routing overflow         58,562             32,958 (more
                                                   capacity held back)
detailed router violations      777,669            211,945
command's routing listing       47,842 and 177,334 43,541, of them
                                shorts             16,461 shorts
DRC markers                     71,080             28,793
LVS                             1,176 shorts       2,005 shorts, 9,379
                                                   wires at the SRAMs'
                                                   inner met2
antenna nets                    1,604              1,453
setup, func, ss                 -64.101 ns         -4.710 ns (949
                                                   endpoints)
hold, func, ss / tt / ff        -4.323 / -2.783 /  -1.147 / -0.905 /
                                -1.660 ns          -0.546 ns
static drop VDD / VSS           0.779% / 0.835%    0.42% / 0.37%
power                           161.5 mW           156.7 mW
wire length                     6.93 m             5.47 m
=============================== ================== ==================

The worst setup path runs from engine 1's far-side read registers
(``g_engine1.u_far_read1.second_data``) at W1's port 1 to the bin
processor's adders, along the north street. Every hold, removal and
pulse-width miss and the ``clk_dec`` port skew of 1.873 ns sit on
``pt_credit_out[1]``, whose clock leaf the unfinished route left with
2,858 ps of slew at tt. The same pin gives the own insertion check its
5.983 ns against 3.5 ns. ``clk_core`` port skew is 0.774 ns at ss on four
of 134 port registers in engine 1.

Own checks on the final database: scan shift through all 17 chains (7,483
flops, 122 lockup latches), two pass-through stages on all 133 bits,
utilization 35.78% of this floorplan's rows (46.10% at freeze) pass;
``clk_dec`` insertion fails. The four-state simulation of the final
netlist failed once inside ``make signoff-own`` (``ref_ready``,
``out_valid`` and ``out_tag`` unknown in every sample) and passed twice
when run again alone on the same netlist with the same command, as it did
on the netlists of every earlier stage. We have not found why, and list it
as an open weakness of that check.

.. image:: pcc_routed_run13.png

Not run
-------

- Detailed routing of any trial.
- A global route of t15 when placed.
- Timing repair after global routing and antenna diodes, both held back
  by the overflow.
- Liberty models and SDC of the hand-off: its own extraction leaves 385
  drivers unannotated at every corner, and ``make handoff`` stops there.
  The abstract, netlists, pin list and GDS were written.
