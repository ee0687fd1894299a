Floorplan, clocking and budgets
===============================

This note derives the main sizes and margins of ``pcc``: the cycle budget
of a block, the outline, the macro rows and their gaps, the timing budgets
at the ports and the SRAMs, and the IR-drop budget. The floorplan script
(``flow/floorplan.tcl``) places the macros, bands and pins from the same
figures at every run, and reports the crossing count below. Measured
figures are in the run records under ``runs/``.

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

Outline
-------

The outline was fixed at RTL freeze and does not move: core 2,467.44 by
1,542.24 um, die 2,477.56 by 1,553.12 um (3,847,948 um^2). It came from 46%
starting utilization, defined as the standard-cell area after scan
replacement and before taps and repair (512,788 um^2 at the frozen RTL) over
the placeable area of the first floorplan, which was the core less four
full-height macro columns with their halos and gaps. That figure was 46.10%.

The three-row arrangement below blocks less of the core. Its placeable
area is the row area left after the macro halos, 1,431,778 um^2, and the
same cell area gives 35.81% of it. Both figures are reported by the
floorplan script and held by ``scripts/check_utilization.py``. Global
placement sees less than that, because soft blockages take the parts of
the gaps and of the channel outside their bands (below).

Macro rows
----------

The macro is 683.1 by 416.54 um and stands unrotated (R0) everywhere, so
its long edges face north and south. Port 0's data pins (``din0``,
``dout0``, ``wmask0``, ``addr0[1:0]`` and ``addr1[8:7]``) lie on the south
edge, port 1's (``dout1``, ``addr1[1:0]``, ``clk1``) on the north edge. The
short edges hold the rest on met3: ``addr0[8:2]``, ``csb0``, ``web0`` and
``clk0`` on the west edge at 40 to 185 um, ``addr1[6:2]`` at 68 to 97 um and
``csb1`` at 396 um on the east edge.

sky130 has three horizontal layers (met1, met3, met5) and two vertical
ones (met2, met4). With the long edges east-west, the heavy east-west
traffic runs along two streets on the full stack and never has to cross a
macro, and north-south traffic passes through the gaps, the row ends and
the opening in the middle row.

============= ======================= =========================================
row           macros, west to east    placement
============= ======================= =========================================
north         R, M0, M1               flush with the core's north edge
middle        W0, W1                  W0 at the west end, W1 210 um from the
                                      corridor, the opening between them
south         V0, V1, W2              over the south channel
============= ======================= =========================================

- The north row uses port 0 alone (port 1 is tied off), so its port-1
  edge faces the die edge. Its top edge sits at 1,546.40 um, 0.8 um above a
  multiple of 6.9 um, 1.28 um below the core edge.
- W0 and W1 are read and written from both streets: port 0 faces the south
  street (engines, subtractor writes), port 1 the north street (bin
  processor reads, far-side reads of the engines).
- The south row's read ports face the south street and its write ports the
  channel.
- Every macro's top edge lies 0.8 um above a multiple of 6.9 um. This gives
  a channel of 48.02 um and two streets of 121.66 um.
- Macros in a row stand 60 um apart, and the west ends of the outer rows
  keep 60 um to the core edge for the address pins there. The east ends of
  the outer rows leave about 238 um, of which the east 132 um are the
  pass-through corridor.
- W0 stands at the west end of the middle row and W1 near its east end, so
  the opening (about 700 um) lies in the middle of the die, between the
  engines' macros and under the bin processor. W1 stands 150 um short of
  the east end. Engine 1 sits where both of W1's ports are nearest, and
  with W1 at the end it filled the corridor beside the north street, where
  the pass-through's long wires run. The strip between W1 and the corridor
  now takes it (runs/16). The plan had W0 and W1 side
  by side with the opening in the west. Global routing of that arrangement
  (run 13) overflowed most where the middle row walled off the two streets
  east of the opening: the bin processor's writes to W0 and W1 port 0 and
  the engines' far-side reads had to cross there, through a single gap of
  50 um.

Gaps, bands and the channel
---------------------------

Every macro has a hard halo of 5 um, and no rows lie under it. A gap
between two facing short edges (50 um between halos) is split into two
bands, one beside each edge. A band spans the heights of the pins on that
edge that a register drives, 20 um beyond the outermost of them, so that
the final inverter of each address and mask pin sits within about 35 um of
it. Tied-off pins need no band. The rest of each gap carries a soft
blockage: global placement leaves it to routing, and the repair and tree
buffers can still use it. A gap that opens onto the opening or the east
end is not blocked.

The south channel holds placement rows under the south row. The three
rows next to the macros are open to global placement, for the write-side
drivers of ``din0``, ``wmask0`` and ``addr0[1:0]``. The rows below them carry
a soft blockage, so that the front end's write buses and the repair
buffers have room there.

Pins and corridor
-----------------

The ``rx_``, ``ref_``, scan and test pins stand on the west edge, centred on
the south street, where the front end writes V0, V1 and W2 and reads the
window. The ``out_`` pins stand on the east edge, centred on the middle row.
The pass-through pins (137 on the north edge, 133 on the south edge, at
0.92 um) stand over the corridor along the east edge, 132 um wide, and
``clk_dec``, ``rst_dec_n`` and the decoder scan pins stand with them, so
that the ``clk_dec`` tree stays inside the corridor. The
pass-through's first stage is packed into the corridor rows next to its
entry pins and its second stage next to its exit pins, so the wire between
them is a whole ``clk_dec`` cycle and crosses no macro. The corridor stays
open to global placement. Kept free of other logic, it pressed engine 1
into the streets around W1, which overflowed far more (run 13).

Regions and the crossing count
------------------------------

The floorplan script gives every unit a spot on the floorplan
(``region_units`` in ``flow/settings.tcl``): a street under or over a named
macro, the opening, the corridor or the east end. Registers of a unit take
its spot, every other cell takes the spot of most of its neighbours and is
then moved, one cell at a time, to the spot that shortens its nets. SRAM
pins and ports count at their own positions. Nets of more than 64 cells
(clocks, resets and test controls) are left out.

The script then counts the nets that cross the middle line of each macro
row and each of nine vertical cuts of the core, and compares them with the
tracks there. A row is crossed on met2 and met4 where no macro stands. A
vertical cut is crossed on met1 and met3 where no macro stands, and on
met5 over the whole height. Supply straps and rails are taken off each
layer's tracks (met1 28%, met4 11%, met5 24%). The count treats each spot
as one point, so it ranks arrangements and shows where the traffic runs,
but it does not predict overflow. It counts met1 as a routing layer,
although the cells' own pins take much of it.

Counted on the frozen netlist by the floorplan stages of run 13, with the
column floorplan of run 12 counted by the same procedure on its own strips:

=================== =============== =============== ===============
cut                 three rows,     three rows,     column
                    opening between opening in the  floorplan
                    W0 and W1       west (plan)
=================== =============== =============== ===============
south row           286 / 1,301     286 / 1,301     (no row)
middle row          455 / 3,426     418 / 3,426     (no row)
north row           138 / 1,301     138 / 1,301     (no row)
x = 498.5 um        980 / 1,308     703 / 2,687     266 / 923
x = 745.3 um        964 / 1,308     683 / 2,687     364 / 5,443
x = 992.0 um        1,009 / 2,687   742 / 1,308     262 / 923
x = 1,238.8 um      679 / 2,687     672 / 1,308     320 / 5,443
x = 1,485.5 um      675 / 2,687     676 / 1,308     604 / 923
x = 1,732.3 um      1,101 / 1,308   1,102 / 1,308   613 / 923
x = 1,979.0 um      282 / 1,308     282 / 1,308     193 / 923
=================== =============== =============== ===============

Each entry is nets against tracks. The count alone does not favour the
rows: the column floorplan's worst cut reads 66% and it still overflowed by
58,562 after the tree. What failed there was area, not the cut. Engine 0
needs about 209 um of a strip and the bin processor about 175 um, against
148 um each, so they spilled over the columns and their nets crossed them
many times over. The rows give each unit a street of 2,467 um and an
opening of about 325,000 um^2, and every crossing goes through a street, a
gap or the opening rather than over a macro.

Before the first run we counted four other arrangements in the same way.
With the bin processor at M0's centre rather than between M0 and M1, the
cuts at 1,238.8 and 1,485.5 um rise to 1,116 and 1,104 nets (85%). With the
north row as M0, M1, R, the cut at 992 um rises to 1,554 nets (119%). So
the plan's assignment of macros to rows stands, with the bin processor
between M0 and M1. The heaviest link is between the bin processor and the
cells at W1's port 1 (610 nets): the read data of passes B and C and the
far-side reads of both engines. It runs along the north street, which is
why the cut at 1,732.3 um reads highest in both arrangements.

The count treats the middle row only as a cut. It also reports the nets
whose span holds no free stretch of a row, which must go round it: 139
nets and about 90 mm of extra wire across the middle row with the opening
between W0 and W1, 197 nets and 77 mm with the plan's opening in the west.
The count could not separate the two, and global routing after the tree
did (run 13): 36,260 cells of overflow with the opening in the west, mostly
over W0 and W1 east of it, and 33,257 with the opening between them.

Run 14 tried two more middle rows on the same views (runs/14, trials):
W0 and W1 side by side in the middle with an opening at each end, whose
count reads lower (worst cut 74% at x = 992 um), overflowed by 42,075
after the tree, and W1 centred at x = 1,516 um under the bin processor
(FR-2) by 51,529, against 33,368 for the arrangement above. Both moved the
engines away from the units they feed and lengthened the wire by 6 and 8%.

Placement
---------

The SRAM views obstruct met1 and met2 over the whole macro and met3 and
met4 over all but a 2 um border, where the signal pins stand, so that no
route crosses a macro below met5. Global placement runs at a target
density of 0.70. At the 0.50 of run 13 the placer raised its target to
0.59, the lowest that the free area allows, and spread every unit evenly
over the streets and the opening; 0.70 shortened the global route by 9%
and overflowed least after the tree of the three densities tried (runs/14).
The scan chains are stitched after global placement by nearest flop, one
clock domain at a time, each next domain the one whose flop lies nearest
to the chain's end.

The street sections beside W0 and W1, from a gap's width west of each
macro to a gap's width east of it, hold the port pins of three macro rows
and the streets' east-west traffic. At an even density they overflowed
most after the tree, while the opening had routing to spare. During global
placement a partial blockage over each of these four sections leaves only
half of it to the placer, so their cells go on to the middle of the
streets and the opening, and the blockages are taken away again before
legalization. Of the settings tried, half gave the least overflow, and
shutting off the east end as well gave more, since the rest of the die
then had to be packed to 0.75 (runs/16).

Power grid
----------

met1 rails follow the rows. met4 straps of 1.6 um, VDD and VSS alternating
every 80 um, cover the streets, the opening, the channel and the corridor,
and stop at the macro halos. The rows of a gap band reach no other strap,
so each gap between two macros, or between a macro and the core's west
edge, holds straps of its own every 20 um, 10 um clear of the others.
Every met4 strap takes about three met4 tracks, and its via stacks down to
the rails take met2 and met3 tracks along it. Straps every 40 um instead
of the 20 um of runs 13 to 17 gave the global router 4.3% more met4
capacity and 2.6% more met2, and the overflow after the tree fell by a
fifth on the same placement (run 18). Every 80 um gave another 3.1% of
met4 and 2.0% of met2, and 6,274 cells of overflow instead of 6,603 after
100 rounds (run 19). The grid's
drop, estimated by the flow's own analysis at ss, was 1.71% on VDD with
straps every 20 um, 1.83% every 40 um and 2.13% every 80 um. met5 straps
of 3.2 um, alternating every 54.4 um, run east-west over the whole die and
end in supply pins on the west and east die edges. The south channel holds
a VDD and VSS pair of its own, 27.2 um apart, since its rows meet no other
met5 strap. Over the macros met5 is the only layer that runs east-west, and
the straps every 27.2 um of the earlier grid took a quarter of its tracks
there for a static drop of 0.38% (run 14). Over a macro they cross
its met4 supply bars along both short edges, where the macro grid places
the vias, so every macro ties to every strap that crosses it.

Clocking
--------

``clk_core`` (12.2 ns) and ``clk_dec`` (10.4 ns) are asynchronous and never
meet in the logic. In the ``shift`` mode both run at 50 ns (20 MHz).

``clk_core`` enters on the west edge at the south street, where a
``clkbuf_16`` beside the pin drives the root, so the port no longer drives
the long wire to the tree's centre. The tree builder clusters the sinks
(20 to a cluster, 60 um across) and builds its trunk from the root across
the die. Most of the sinks sit in the streets and the opening, so the
trunk's branches run along the two streets and into the opening, and the
gaps carry only the band registers' leaves. A clock gate whose registers
lie far apart is copied once for each 200 um square that holds some of
them, and each copy is placed at the centre of its registers. A gated
branch is then short, and the tree builder balances it against the free
branches without long detours. The SRAM clock pins are taken off the net
before the tree is built. Afterwards each one gets a buffer of its own on
the ungated leaf whose input arrives one buffer delay ahead of the mean
arrival of the registers that drive that port, with delay cells where that
is not enough.

``clk_dec`` enters on the north edge over the corridor and serves only the
pass-through (about 270 flops in the corridor). Its insertion delay must
stay under 3.5 ns, the figure that the decoder's budgets assume.

Measured after the tree of run 13 at ss with placement parasitics (an
estimate until extraction):

==================================== ==========================
figure                               run 13, after the tree
==================================== ==========================
``clk_core`` sinks                   7,783
``clk_core`` latency                 2.45 to 5.55 ns, mean 4.84,
                                     standard deviation 0.42 ns
``rx_`` and ``ref_`` port registers  4.50 to 5.12 ns
``out_`` port registers              4.64 to 5.12 ns
SRAM clock pins against their        -0.04 to +0.52 ns
registers' mean
``clk_dec`` latency                  1.61 to 2.64 ns
==================================== ==========================

About 270 ``clk_core`` sinks arrive more than a nanosecond before the mean.
They sit on short branches near the root and on lightly loaded gated
branches. The port registers lie within 0.35 ns of their mean, inside the
sign-off command's 0.5 ns for a design with macros.

Run 17 spreads wider, on the same tree plan over the three-row floorplan.
After the tree, with placement parasitics at ss, ``clk_core`` reached its
sinks from 1.62 to 6.51 ns and ``clk_dec`` from 0.90 to 2.75 ns. Extracted
from its unfinished route, the mean ``clk_core`` arrival is 5.99 ns at ss,
the port registers lie up to 0.896 ns from their mean, and the largest
``clk_dec`` insertion is 4.025 ns. The global router sends the clock nets
round the congested squares like any other net, which adds the difference:
``clk_dec_port`` runs 3,703 um for 838 um between its pins
(record of run 17). Run 18 has the same placement and tree on a less
congested route, and its ``clk_dec`` insertion reads 4.150 ns, with the
``clk_core`` port registers up to 0.785 ns and the ``clk_dec`` ones up to
0.511 ns from their means at ss. Run 19, on the same tree with fewer met4
straps, reads 3.816 ns of ``clk_dec`` insertion, its port registers within
0.374 ns of their mean, and the ``clk_core`` port registers up to 1.017 ns
from theirs at ss (mean 5.914 ns). Run 20 repairs against the global routes
and routes every net again on the same tree: its ``clk_dec`` insertion
reads 4.031 ns, its port registers up to 0.544 ns from their mean, and the
``clk_core`` port registers up to 0.824 ns from theirs at ss (mean 5.997
ns). Run 21, with met2 held back less in global routing, reads
4.580 ns of ``clk_dec`` insertion with its port registers within 0.213 ns
of their mean, and the ``clk_core`` port registers up to 1.091 ns from
theirs at ss (mean 6.101 ns). Run 22 has the same tree and clock routes (its route ECO
stage leaves clock nets alone) and reads 4.595 ns of ``clk_dec``
insertion, its port registers within 0.218 ns of their mean, and the
``clk_core`` port registers up to 1.102 ns from theirs at ss (mean 6.105
ns). There the ``clk_dec`` port buffer drives 947 fF and the first delay
buffer of its port-register branch 632 fF at ss, several times what
their 840 and 260 um between pins need (run 22's record). Run 23's route
ECO stage routes those two nets and 33 detoured ``clk_core`` nets again,
held to the box of their pins: ``clk_dec`` insertion reads 2.942 ns, its
port registers pass the 0.5 ns port skew, and the ``clk_core`` port
registers lie up to 0.941 ns from their mean at ss (mean 5.830 ns). Run
24's second route ECO round routes no clock net again (none reaches
50 um beyond its pins) and reads the same ``clk_dec`` insertion, 2.942 ns,
with the ``clk_core`` port registers up to 0.943 ns from their mean at ss
(mean 5.832 ns). Run 26, rebuilt from synthesis with the channel's third
row open, reads 2.895 ns of ``clk_dec`` insertion, with the ``clk_core``
port registers up to 0.923 ns from their mean at ss (mean 5.514 ns).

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
