Run 11: placement and clock tree trials
=======================================

Run 11 is a set of trials on the databases of run 10 (derived strip widths)
and of its equal-strip variant. None of them went past global routing, so
the run has no routed database and no sign-off. Each trial took the
variant's power-grid database, changed one thing, placed it and handed the
result to the global router alone (the macros opened as in ``flow/route.tcl``,
adjustments 0.10 on met1 to met4, 15 congestion rounds). The trial scripts
were run by hand and are not part of the flow; the two changes that came
out of them are in ``flow/cts.tcl``.

Where the overflow sits
-----------------------

The congestion report of the equal-strip variant after the tree, summed by
column and strip (overflow in gcells)::

    strip A    H     1  V  122      column V   H  657  V  845
    strip B    H     6  V  138      column W   H 1985  V 1299
    strip C    H    11  V  265      column R   H 2863  V 1960
    strip D    H    36  V  564      column M   H 7177  V 5420
    strip E    H   271  V 2311

Nearly all of it lies over the macro columns. Over a macro the global
router has only met5 across (capacity 1 or 2 in a 6.9 um gcell), and the
vertical overflow there comes from jogs of the nets that cross.

The placer fills the die evenly
-------------------------------

``global_placement`` replaces the target density of 0.62 by the smallest
feasible one::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density 0.7600.

With one site of padding on each side the cells need 76% of the free
area, so every strip is filled to the same density, whatever its units'
area. Strip E (130 um, 12,432 um2 of its own cells) is filled with logic of
strip D, and the nets between them cross the M column. Counting the nets
across column R on one trial placement by the strips that
``flow/strips.tcl`` gives their cells: 163 nets have only strip D cells and
142 only strip C cells, on both sides of the column, against 15 that join
a C cell to a D cell. Most crossings are units split by a column.

Trials at placement
-------------------

All on the equal-strip floorplan, placed and then routed globally alone:

============================================== ============== ========================
trial                                          overflow       nets across columns
                                                              V / W / R / M
============================================== ============== ========================
as committed (run 10's equal-strip variant)    11,831         493 / 769 / 562 / 747
strip E kept out but for its bands and the     10,462         549 / 417 / 795 / 480
framer's window (200 um at the out pins)
as above, strip A kept to 40 um                18,823         400 / 613 / 492 / 207
strip E kept out, routability-driven           9,257          519 / 423 / 718 / 429
strip E kept out, no padding, density 0.65     14,467         575 / 384 / 715 / 229
as above, routability-driven                   9,873          699 / 358 / 797 / 446
============================================== ============== ========================

The best trial, strip E kept out with routability-driven placement, still
overflows by 9,257, now mostly over the south macro of column R (2,696
horizontal and 1,986 vertical). The keep-out and the routability option
are not yet in the flow. The floorplan and utilization checks take every
keep-out for a column's (strip E's west edge, the placeable area), so they
must first tell the two kinds apart, and the flow through placement was
not run again with them. ``flow/place.tcl`` already tells them apart.

Fences per strip failed in the placer itself. With one region for strip A
and one for strip E, it counts every fixed cell of the die in each
region::

    [INFO GPL-0015] Region area:                 92935.382 um^2
    [INFO GPL-0017] Fixed instances area:       2695835.520 um^2
    [INFO GPL-0019] Utilization:                    -1.210 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Clock tree trials
-----------------

On the equal-strip variant's detailed placement, up to the tree's latency
report (placement parasitics, ss):

============================================== ===================== =====================
trial                                          clk_core latency, ns  clk_dec latency, ns
============================================== ===================== =====================
as committed                                   1.44 to 6.47          1.00 to 3.12
gates clustered within 60 um (macro clusters)  1.49 to 6.23          1.00 to 3.12
buffers every 150 um                           2.01 to 8.10          1.21 to 3.62
clkbuf_16 beside each clock pin                1.26 to 5.60          0.95 to 2.78
============================================== ===================== =====================

The clock port drove 0.32 pF of wire to the root buffer at the sink centre,
with 1.45 ns of slew (1.1 ns at ss), and ``clk_dec`` 0.22 pF (0.76 ns).
``flow/cts.tcl`` now puts a ``clkbuf_16`` beside each clock pin and builds
the tree below it. It also repairs slew and capacitance once the clock gate
copies are in, since the copies hang on their gate's enable net (833 fF
and 12.6 ns of slew in run 10).

Also found
----------

The four-state simulation of run 10's final netlist passed; the unknown
outputs first listed for it came from the run on the bad input. Its record
and ``signoff/pending`` are corrected.

What was not run
----------------

No trial went through detailed routing or sign-off, so every figure above
is at global routing or before. The committed ``flow/cts.tcl`` ran whole
on the equal-strip variant's repaired placement, not in a full build::

    after the tree and repair:  slow max clk_core wns -0.204 tns -0.785 failing 16
                                slow max clk_dec  wns  1.932
                                fast min clk_core wns  0.043, clk_dec 0.050

The same stage before the change gave -0.105 ns on that placement, so the
port buffers bought latency, not setup slack.
