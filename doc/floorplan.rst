Floorplan, clocking and budgets
===============================

This note derives the main sizes and margins of ``pcc``: the cycle budget
of a block, the outline from the cell area, the macro columns and their
gaps, the timing budgets at the ports and the SRAMs, and the IR-drop budget.
The floorplan script (``flow/floorplan.tcl``) computes the outline from the
same formulas at every run, so the figures here are the plan's estimates and
the measured ones are in the run records under ``runs/``.

Cycle budget
------------

At 2.1 Msample/s and 82 MHz a block of 256 samples lasts
``256 * 82 / 2.1 = 9,996`` cycles. The bench sends a sample every 39 cycles,
which gives 9,984 cycles a block (2.10 Msample/s).

A transform is 3 passes of 64 groups of 12 butterflies, so 2,304 butterfly
cycles, plus three pass drains of about 30 cycles (read latency, butterfly
pipeline and write), which we round to 2,400. The two chains after ``t(k)``
are then (specification, Schedule):

- forward: 256 + 2,400 + wait for pass B + 1,024 + 2,400, ending at 6,592;
- gradient: 256 + 2,400 + 512 + 2,400 + 2,400 + 1,024, ending at 8,992.

The gradient chain binds. Its 1,004 cycles of margin (10%) cover the drains
if they come out longer than planned, and a late reference up to about 3,400
cycles (87 samples) delays only the forward chain. With one engine the five
transforms run in turn, about 14,000 cycles a block, which is below the
required rate, so ``ENGINES`` is 2.

Macro columns
-------------

The macro is 683.1 by 416.54 um. Its port-0 data pins (``din0``, ``dout0``,
``wmask0``, ``addr0[1:0]`` and ``addr1[8:7]``) lie on one long edge and its
port-1 data pins (``dout1``, ``addr1[1:0]``, ``clk1``) on the other. The short
edges hold the rest of the address and control pins on met3: ten of port 0 on
one end and six of port 1 on the other. Turned by 90 degrees, the long edges
face east and west, and the short edges become the ends of a column.

A column holds two macros end to end with three gaps (north end, between
them, south end). Each gap carries the end pins of one or two macros out to
the strips; 16 pins on met3 at 0.68 um pitch need under 11 um, so we take
20 um, which also leaves room for the met5 supply pairs. A column is then
``2 * 683.1 + 3 * 20 = 1,426.2`` um high and ``416.54 + 2 * 10 = 436.54`` um
wide with its 10 um halos on the pin edges.

Outline
-------

Utilization is the standard-cell area after scan replacement, before taps
and repair, over the placeable area, which is the core less the four column
strips (macros, halos and gaps). With a core of height ``H`` and width
``1.6 H``, and ``A`` the cell area:

``A / 0.46 = H * (1.6 H - 4 * 436.54)``

For the plan's estimate of 0.45 mm^2 this gives ``H = 1,499`` um and a core
of about 2,399 by 1,499 um. The columns fit while ``H >= 1,426.2`` um, that is
for a cell area of at least ``0.46 * 1,426.2 * (1.6 * 1,426.2 - 1,746.2)``,
about 0.35 mm^2. A smaller design would need a taller rectangle than 1.6:1
or a lower utilization.

Strips
------

The core width left beside the columns (about 650 um at 0.45 mm^2) is
shared by five strips, west to east: A (front end and parser), B (engine 0
and the NCO), C (bin processor, subtractor, scheduler and the far-port
captures), D (engine 1 and the weight read-modify-write) and E (framer and
pass-through). Strip E's width is set by its 137 north and 133 south pins,
about 130 um. The pass-through stages sit at the north and south edges of
strip E, so the long wire between them is a full ``clk_dec`` cycle and no
pass-through wire crosses a macro.

Strips A to D share the rest equally, about 148 um each. The floorplan
script still finds each cell's strip from the netlist, and reports the cell
area and the column crossings that this gives:

- registers of the units listed in ``flow/settings.tcl`` take their unit's
  strip, each SRAM wrapper's port logic the strip on that port's face;
- SRAM pins count for the strip on their face, west ports for strip A and
  all other ports for strip E;
- every other cell takes the strip of most of its neighbours, and is then
  moved, one cell at a time, to the strip that lets its nets cross the
  fewest columns (nets of more than 64 cells are left out).

Global placement is free, however, and does not keep to the strips. It
fills every strip to one density, whatever the area of its units, so
strips sized by cell area (60, 209, 175, 148 and 130 um at the frozen RTL)
split their larger units across the columns. With equal strips global
routing overflowed less (runs 10 and 11). Run 10 tried to hold every cell
in its strip after a first placement, and it cost 2.3 ns of setup and made
global routing far worse. The placer's own fences cannot serve here,
because it counts the macros and the held cells a second time inside them
and diverges.

Strip E carries a hard placement blockage everywhere but in a 60 um band
at each end, for the pass-through stages, and a 200 um window centred on
the ``out_`` pins, for the framer. Without it the placer filled strip E
with logic of strip D, whose nets then crossed the M column. The blockage
steers placement only, so the utilization figure still takes just the
column keep-outs off the core.

Over a macro only met5 can carry a wire, east to west. The global router
treats a block cell as an obstruction on every layer, met5 included, so it
saw no capacity at all over the columns. While it runs the macros are
therefore given to it as plain cells, with their met1 to met4 obstructions
copied into the block (``open_macro_tops`` in ``flow/common.tcl``).

Clocking
--------

``clk_core`` (12.2 ns) and ``clk_dec`` (10.4 ns) are asynchronous and never
meet in the logic. The ``clk_dec`` tree only feeds strip E (about 270
flops) and its insertion delay must stay under 3.5 ns, the figure the
decoder's budgets assume. Both trees hang the SRAM clock pins on the
register tree, so that the macros and their wrapper registers see the same
arrival. In the ``shift`` mode both clocks run at 50 ns (20 MHz).

Timing budgets
--------------

A register-to-register path at ss, 1.60 V, 100 C has the 12.2 ns period less
0.40 ns of uncertainty, 5% of derate on data and clock, and a scan mux of
about 0.2 ns, so about 10.6 ns of logic. A 16x16 multiplier takes two
stages, a 24x16 one three, and a butterfly about six.

An SRAM read leaves at the falling edge (6.1 ns) and the macro's typical
view gives 0.38 to 0.53 ns; with its 10% derate the capture register next
to the pins has about 4.5 ns of slack. The model is typical only, so every
SRAM slack is an estimate.

Port budgets count from the mean clock arrival at the port registers. An
input with 5.5 ns of outside delay leaves ``12.2 - 5.5 - 0.4 = 6.3`` ns for
the pin-to-register path, less the derates; the ports are registered at the
pins, so that path is a buffer or two.

IR-drop budget
--------------

The limit is 3% of the supply on each rail at the typical corner, 54 mV at
1.8 V, with 7 mW in each SRAM (56 mW in all) on top of the logic's power
from the workload. The block is flat and is the only level whose grid is
ours, so the whole 3% is its own. Supply enters at the met5 strap ends on
the west and east edges, so the worst point is the middle of the die, about
1,200 um from either edge.
