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

Not run
-------

- Detailed routing of any trial. The full pass with the chosen floorplan
  follows in the same run number (index row 13).
- A global route of t15 when placed.
