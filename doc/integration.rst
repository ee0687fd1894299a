Integration notes
=================

``pcc`` is a flat sky130hd block of 2,477.56 by 1,553.12 um (die) with eight
SRAM macros in three rows. It runs on two asynchronous clocks, ``clk_core``
for the canceller and ``clk_dec`` for the pass-through bus, and uses met1 to
met5, with its power grid on met4 and met5. The abstract covers every layer
that the block uses, so the chip reaches it only through its pins and routes
nothing over it.

We ship two revisions. ``pcc`` is the base, and ``pcc_eco`` adds the threshold
field ADAPT[15:12]. Both have the cell name ``pcc``, the same outline, pins,
pin order and clock tree, so the chip takes one revision's views in place of
the other's. The ports, packets and registers are in the interface
specification, and the sizes and budgets behind these notes in Floorplan,
clocking and budgets.

Pins
----

Every signal pin stands on a die edge, on every second track of its layer,
in the order below (bit 0 first). West and east pins run from south to
north, north and south pins from west to east.

===== ===== ===== ====================================================================
edge  layer pins  ports, in order along the edge
===== ===== ===== ====================================================================
west  met3  104   ``clk_core``, ``rst_core_n``, ``rx_data``, ``rx_valid``,
                  ``ref_data``, ``ref_tag``, ``ref_valid``, ``ref_ready``,
                  ``scan_en``, ``test_mode``, ``scan_in_core``, ``scan_out_core``
east  met3  34    ``out_data``, ``out_tag``, ``out_valid``
north met2  137   ``clk_dec``, ``rst_dec_n``, ``pt_in_valid``, ``pt_in_data``,
                  ``pt_credit_out``, ``scan_in_dec``, ``scan_out_dec``
south met2  133   ``pt_out_valid``, ``pt_out_data``, ``pt_credit_in``
===== ===== ===== ====================================================================

- The west pins are centred on the street between the south and middle
  macro rows, where the front end works. The east pins are centred on the
  middle row, beside the output framer.
- The north and south pins stand at a pitch of 0.92 um over the pass-through corridor,
  the east 132 um of the core, where the ``clk_dec`` logic is placed.
  ``clk_dec`` enters there, so its tree stays inside the corridor.
- ``VDD`` and ``VSS`` have a met5 pin at each end of every met5 strap, on
  the west and east die edges.

The exact centre of every pin is in the pin list of the hand-off
(``pcc.pins.csv``).

The block's pin order is the order in which the RTL declares its ports,
which is also the order of the port table in the interface specification
(Ports). The ECO's sign-off holds its pins and their order to those of the
base. The tools that write the views do not keep that order. In the
views written so far, the netlists and Liberty models list the single-bit
ports and then the buses, each sorted by name, and the LEF lists its pins by
name. The chip must therefore connect the block by port name.

Clocks
------

========== ======== ========== ============ ==================================
clock      period   shift      uncertainty  insertion delay
                    period     setup / hold
========== ======== ========== ============ ==================================
clk_core   12.2 ns  50 ns      0.40 / 0.05  no limit
clk_dec    10.4 ns  50 ns      0.35 / 0.05  at most 3.5 ns, pin to registers
========== ======== ========== ============ ==================================

The two clocks are asynchronous and no path joins them inside the block.
Both clock ports assume a ``clkbuf_4`` driver and a 20 fF load. Setup is signed off at ss,
1.60 V, 100 C and hold also at ff, with 5% OCV on cells and nets.

The limit on the ``clk_dec`` insertion delay is the requirements', because
the decoder's budgets assume it. Run 12 measured 3.229 ns with extracted
parasitics at ss, on the floorplan before the present one. The figure of the
present three-row layout is the one in the run table (Runs), from the run
that measured it. ``make check-insertion`` measures it on the sign-off SPEF.

``clk_core`` has no insertion limit of its own. Its insertion delay reaches
the chip through the port budgets below and through the clock-to-output and
setup arcs of the timing models, which are written with the routed tree.

Port budgets
------------

The budgets are the requirements' input and output delays. Each counts from
the mean arrival of its clock at the block's port registers, as the sign-off
command measures it at every corner. An input delay is the time from the
clock edge at that mean arrival to the data settling at the pin. An output
delay is the time that the chip takes outside the pin before the next edge
at the same reference.

=============================================== ======== ===== ================= =====
ports                                           clock    dir   max delay         min
=============================================== ======== ===== ================= =====
``rx_data``, ``rx_valid``                       clk_core in    5.5 ns            0 ns
``ref_data``, ``ref_tag``, ``ref_valid``        clk_core in    6.1 ns            0 ns
``ref_ready``                                   clk_core out   6.1 ns            0 ns
``out_data``, ``out_tag``, ``out_valid``        clk_core out   4.9 ns            0 ns
``pt_in_data``, ``pt_in_valid``,                clk_dec  in    5.2 ns            0 ns
``pt_credit_in``
``pt_out_data``, ``pt_out_valid``,              clk_dec  out   5.2 ns            0 ns
``pt_credit_out``
``scan_in_core``, ``scan_out_core``             clk_core both  20 ns in shift,   0 ns
                                                               4.0 ns otherwise
``scan_in_dec``, ``scan_out_dec``               clk_dec  both  20 ns in shift,   0 ns
                                                               4.0 ns otherwise
``scan_en``                                     clk_core in    20 ns in shift    0 ns
``rst_core_n``, ``rst_dec_n``                   none     in    5 ns from the     none
                                                               pin
=============================================== ======== ===== ================= =====

- Every input assumes a ``buf_2`` driver, and every port a 20 fF load. The
  functional ports keep their budgets in the shift mode too.
- The chip must deliver each clock to the neighbours' interface registers
  at the block's mean port-register arrival, or count the difference
  against its own side of the budget.
- The hand-off SDC states the reference as the register clock pin nearest
  the mean arrival (``-reference_pin``).
- The port registers spread around the mean, and the sign-off command holds
  them to a window around it. In run 12 the ``clk_core`` port registers lay
  up to 2.204 ns from the mean at ss, outside that window.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own clock domain. Each must be held low for
at least 4 cycles of its own clock (interface specification, Reset). Either
can be asserted alone, in mid-traffic. The core reset leaves the
pass-through alone, and the decoder reset leaves the canceller alone.

=============== ========= ===================== =================================================
reset           domain    shared with           rule for the neighbours
=============== ========= ===================== =================================================
``rst_core_n``  clk_core  memory controller     After release a sweep of 512 cycles clears the
                                                SRAMs. ``ref_ready`` stays low and no received
                                                sample is taken until it ends. The memory
                                                controller then restarts the reference at the
                                                sample that its coarse delay pairs with the first
                                                received sample.
``rst_dec_n``   clk_dec   demodulator, LDPC     Words and credits in flight are lost. The
                          decoder               neighbours keep ``pt_in_valid`` and
                                                ``pt_credit_in`` low until two ``clk_dec`` cycles
                                                after release, and the block ignores both until
                                                then.
=============== ========= ===================== =================================================

- The memory controller must follow ``ref_ready`` exactly. It may pause the
  reference, and a pause that makes a window late is reported in the
  status, but it must not skip samples.
- ``test_mode`` bypasses both synchronizers, so the tester holds both resets
  inactive while it shifts.

Pass-through
------------

The pass-through carries the demodulator's 128-bit soft decisions and their
valid from the north edge to the south edge, and the decoder's 4-bit credit
return from south to north, on ``clk_dec``. Each direction passes through
exactly two register stages inside the block, so ``pt_out_*`` follows
``pt_in_*``, and ``pt_credit_out`` follows ``pt_credit_in``, by two
``clk_dec`` cycles.

- The entry stage of each direction is placed in the corridor rows next to
  its entry pins, and the exit stage next to its exit pins. The wire between
  them has a whole ``clk_dec`` cycle and crosses no macro. From the chip's
  side each pass-through pin has a register beside it and 5.2 ns outside.
- The data stages load only with valid and are not reset, so ``pt_out_data``
  holds its last word between transfers. The valid and credit stages are
  cleared by ``rst_dec_n``.
- ``make check-passthrough`` counts the stages on the final netlist. It found
  two on all 133 bits in run 12 and on the ECO netlist built on that run.

Scan and test controls
----------------------

The block has full scan with 17 chains, ``scan_in_core[i]`` to
``scan_out_core[i]`` for chains 0 to 15 on ``clk_core`` (west edge) and
``scan_in_dec`` to ``scan_out_dec`` for chain 16 on ``clk_dec`` (north
edge). Lockup latches join chain segments on different clock gates. Shift
runs both clocks at 20 MHz.

============ ================= ============= ======================================
mode         scan_en           test_mode     use
============ ================= ============= ======================================
functional   0                 0             resets through their synchronizers
shift        1, 0 for capture  1             scan load, capture and unload, resets
                                             bypassed
============ ================= ============= ======================================

- ``test_mode`` is static. The tester sets it before each mode and holds it
  throughout it, and the chip must not switch it during operation.
- ``scan_en`` is held low in functional operation. In scan test the tester
  drives it low for each capture and high again for the next load and
  unload, each change within its budget above: 0 to 20 ns after the mean
  port-register arrival of ``clk_core``. The shift mode times the two clocks
  together, in phase at their pins, so this budget times the paths from
  ``scan_en`` to the registers and clock gates of both domains, for setup
  and hold.
- ``scan_en`` also drives the test enable of every clock gate, so capture
  still exercises the functional enables. Capture is not constrained as a
  mode of its own; the shift mode times the paths with ``scan_en`` low at
  the shift clocks.
- Shift writes the SRAMs at random, so the core must be reset after scan
  test.
- The flow lists every chain in shift order in ``build/flow/scan_chains.txt``
  (``build/eco/flow/scan_chains.txt`` for ``pcc_eco``). This listing is not
  among the hand-off views. The ECO adds four flops to an existing
  ``clk_core`` chain, so the test program needs each revision's own listing.

Power and IR drop
-----------------

The supply is ``VDD`` and ``VSS`` at 1.8 V. The IR analysis takes the supply
at both ends of every met5 strap, on the west and east die edges, so the
chip must connect every one of these pins.

The requirements limit static IR drop to 3% per rail, at the typical
corner, and share that limit out between the levels of a hierarchy, because
their drops add. ``pcc`` is flat and is the only level whose grid is ours,
so it takes the whole 3% (54 mV) of its own grid, from its supply pins to its
cells. The chip must budget the drop of its own grid, up to the block's
pins, on top of that.

The analysis assumes 7 mW in each SRAM (56 mW for the eight), as the
requirements give, and the logic's power from the testbench's sustained
workload. Run 12, on the floorplan before the present one, gave 161.5 mW and
a drop of 0.779% on ``VDD`` and 0.835% on ``VSS``. The present layout's
figures come from its own sign-off run.

SRAM timing
-----------

The SRAM macro has only a typical timing view (TT, 1.8 V, 25 C), which
serves every corner with 10% of derate on its own delays. Every SRAM figure
is therefore an estimate, from the read path's half cycle to the transition
at the address and mask pins, and so is every SRAM path in the block's
sign-off, at every corner. No port path passes through an SRAM, so the port
arcs of the timing models do not rest on that view.

Threshold field (revision pcc_eco)
----------------------------------

In ``pcc_eco``, ADAPT[15:12] is THRESHOLD. It skips the weight update in every
bin whose smoothed power has its leading one below it (Paired-carrier
canceller specification, Weight-update threshold).

=============== ========================= ==========================================
                ``pcc``                   ``pcc_eco``
=============== ========================= ==========================================
ADAPT[15:12]    accepted and ignored      THRESHOLD, 0 after reset, 0 never skips
status word 3,  zero                      zero
bits [31:28]
=============== ========================= ==========================================

- There is no register read, and the status packet does not carry the
  field, so it shows only through the weights in the output.
- A write to ADAPT sets all its fields. Software that runs on both revisions
  must write zero to bits 15:12 unless it means to set THRESHOLD.

Hand-off views
--------------

``make handoff`` writes the views of ``pcc`` into ``build/handoff/pcc/``
from the flow's ``build/flow/final.odb`` and ``final.gds``. ``make
handoff-eco`` writes those of ``pcc_eco`` into ``build/handoff/pcc_eco/``
from the ECO's ``build/eco/flow/final.odb`` and ``final.gds``, with the base
flow's SRAM views. ``make signoff`` runs both. The file names are the same
in both folders.

=========================== ==================================================
file                        contents
=========================== ==================================================
``pcc.gds``                 layout, a copy of the flow's GDS
``pcc.lef``                 abstract with the pins, and obstructions over the
                            whole block on every layer it uses (wells, li1 and
                            met1 to met5)
``pcc.v``                   netlist without supply pins
``pcc.pg.v``                netlist with ``VDD`` and ``VSS``
``pcc_<corner>.lib``        timing model of the functional mode
``pcc_<corner>.spef``       extracted parasitics (OpenRCX)
``pcc_func.sdc``            functional constraints as written by OpenSTA
``pcc_shift.sdc``           scan shift constraints as written by OpenSTA
``pcc.pins.csv``            every pin with its direction, edge, layer and
                            centre in um, along the west, north, east and
                            south edges in turn
=========================== ==================================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

- Each corner is written in an OpenROAD session of its own, with only that
  corner's Liberty loaded. With several corners in one session the fast
  model takes its clock-to-output delays from the slow corner, which would
  hide hold misses at the top level.
- The views are written without the driving cell that our SDC puts on
  ``clk_core`` and ``clk_dec``. ``write_timing_model`` counts a clock
  port's driving cell into every arc, which on run 16's database added 60
  to 86 ps to the arcs at ff. At the top level the chip's tree drives these
  ports, so its own delay belongs there. The other inputs keep theirs.
- Each SPEF file is extracted with the kit's own OpenRCX rules for its
  corner: max RC at ss, nominal at tt and min at ff (sky130A's OpenLane
  rule files), with the contact resistances of the kit's Magic technology
  file on the cuts, which the technology LEF leaves without resistance.
  On run 22's final database the ss file so extracted carries 1,108.5 pF
  on its nets, the same total as the sign-off command's own extraction;
  the platform's single nominal model, used for every corner up to run 22,
  gave 1,042.6 pF.
- The SDC of each mode is written from the ss session. Its port delays
  refer to a register clock pin that exists only in the netlist, so the SDC
  serves the netlist with its SPEF and not the Liberty models.
- The supply pins appear in the Liberty models as plain input pins without
  ``pg_pin`` groups, as ``write_timing_model`` writes them.
- ``HANDOFF_PARASITICS=placement`` writes the views from an unrouted
  database with wire estimates instead of extraction, for trials only. On a
  database without routing, extraction stops with an error.

What has been run
-----------------

- Before run 12, the rules were tried on a placed database with placement
  parasitics. They wrote every view but the SPEF and the GDS.
- In run 12 (the floorplan before the present one), ``make handoff`` wrote
  the abstract, both netlists, the pin list and the GDS copy, and stopped at
  the slow corner, whose SPEF left 385 drivers without parasitics on the
  unfinished routing. No timing model or SDC came from that database.
- In run 14, ``make handoff`` and ``make handoff-eco`` wrote all 13 views of
  each revision from its own final database: GDS, LEF abstract, netlists
  with and without supply pins, the pin list, SPEF and Liberty at ss, tt
  and ff (each corner in a session of its own), and the SDC of each mode.
  The 385 drivers that the extraction leaves without parasitics all drive
  nets without a load (unused tie outputs and gate outputs without
  fanout); the parasitics check now counts only loaded drivers, and
  ``make handoff-selftest`` shows it failing on a SPEF without one loaded
  net. The views come from an unfinished detailed route, so their
  parasitics and timing models are not those of a signed-off layout.
  ``make eco-signoff``, which holds the ECO's ports, pins, pin order,
  outline and clock tree to those of the base, has not run.
- No view has been checked against the others or read into a chip-level
  tool, and neither revision is signed off.
