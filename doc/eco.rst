Threshold ECO (revision pcc_eco)
================================

Revision ``pcc_eco`` skips the weight update in every bin whose smoothed power
P has its leading one below a 4-bit threshold, ADAPT[15:12]. The old weight is
written back, and pass A goes on smoothing P. A threshold of zero, which is
also its reset value, keeps the behaviour of ``pcc`` exactly. The rule is in
the specification (weight-update threshold) and the field in the interface
specification (threshold field). Both revisions ship, so the frozen base
stays as it is and the ECO is a patch applied to a copy.

The change
----------

The RTL patch is ``eco/pcc_eco.patch``. It touches four files of ``rtl/`` and
none of ``tb/``:

======================== ===========================================================
file                     change
======================== ===========================================================
pcc_config_parser.sv     ``adapt_fields`` grows from 12 to 16 bits, so the four new
                         flops share the ADAPT register's clock gate and reset
pcc.sv                   ``adapt[15:12]`` goes straight to the bin processor
pcc_bin_processor.sv     the threshold and the P bits of the weight registers go to
                         the weight update
pcc_weight_update.sv     the skip decision, which takes the freeze path for the bin
======================== ===========================================================

There is no copy of the threshold at the start of a pass, unlike the other
settings. The field changes only at a block boundary, and a pass C that runs
over one is aborted before any weight computed with the new value is written.
The scheduler's copy of ADAPT and the status word stay at 12 bits, so the
threshold is not reported.

The model takes the revision (``Canceller("pcc_eco")``). ``pass_c`` takes P and
the threshold, and ``weight_skip`` gives the rule. With the default revision,
and with a threshold of zero, every base vector is reproduced bit for bit.

Building and checking
---------------------

``make`` applies the patch to a copy and points the sign-off command at it
through ``design_eco.json`` and ``signoff/pcc_eco.toml``. All outputs go to
``build/eco``.

================ ==================================================================
target           what it does
================ ==================================================================
eco-sources      copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies the patch
                 with no fuzz, failing on any rejected hunk
eco-cases        writes ``tests/cases/eco_threshold`` from the model
eco-bench        ``signoff run signoff/pcc_eco.toml --only lock,design,bench``
eco-function     the same with coverage and mutants
eco-synth        synthesizes both revisions with ``eco/synth.tcl``
eco-points       finds the patch points, in ``build/eco/points/report.txt``
eco-layout       the layout ECO on ``$(ECO_BASE_FLOW)/final.odb``, into ``build/eco/flow``
eco-gds          streams the ECO's DEF to GDS as ``flow-gds`` does for the base
eco-signoff      ``signoff run signoff/pcc_eco.toml --record`` into ``build/signoff/pcc_eco``
================ ==================================================================

The sign-off command takes at most twelve bench runs. The ECO bench runs the
eleven base cases other than ``lead_lazy`` and the new ``eco_threshold``.
``lead_lazy`` tests the reference pacing, which the ECO leaves alone, and its
expected output equals that of ``lead_eager``. The base vectors are unchanged,
and they hold for ``pcc_eco`` because no base case but ``config`` writes the
field. ``config`` writes 15 at ``t(3)``, while P still falls from its
full-scale preset, and the generator checks that its output is the same in
both revisions.

Bench case
----------

``eco_threshold`` (``model/make_eco_cases.py``) runs twelve blocks. Its
reference holds ten strong tones and ten probe tones, all on even bins, so
every window gives the same bin powers. Two probes sit at each leading one of
P from 12 to 16 (bins 64 and 66 at 12, 130 and 132 at 13, 256 and 258 at 14,
384 and 386 at 15, 440 and 442 at 16). The bins without a tone have a P of 3
or less, zero in most of them. Pass B caps the gain of bins this weak, so the echo at the probes is
twenty times the reference and turns slowly. The weights there never settle,
and one skipped update changes the output.

============ ========== ==============================================================
applied at   THRESHOLD  what it tests
============ ========== ==============================================================
t(0)         0          a written zero: blocks 0 to 4 equal the base model's output
t(3)         14         probes at 13 and below skipped, probes at 14 updated
t(5)         13         a packet whose last word is taken in the cycle before t(5)
t(7)         0          a packet whose last word is taken in the cycle t(6) itself
t(8)         15         the largest value: probes at 14 skipped, probes at 15 updated
============ ========== ==============================================================

The generator refuses to write the case unless each of these changes the
output: skipping the probes on the threshold (for 13, 14 and 15), updating the
probes one below it, moving either boundary packet by one cycle, and the base
revision. The base RTL fails the case at block 5, as it must.

Results
-------

Run with ``make eco-function`` and ``python3 -m pytest -q model/test_model.py``:

============================= ===================================================
check                         result
============================= ===================================================
bench                         pass, 12 runs
coverage                      lines 98.99% (1,665 of 1,682), branches 97.97%
                              (870 of 888); the new lines are all covered
mutants                       27 of 30 caught (90%), control 17 of 20 (85%)
model tests                   19 passed, 5 of them for the threshold
``lead_lazy`` on the patch    passes, run once outside the command
============================= ===================================================

Patch points
------------

We find where the patch attaches in the way that "SAT-Based Design Debugging"
localizes a fault before silicon (sections "Test Scenarios as Constraints" and
"Fault Localization Using MCSes"). The base netlist plays the faulty design and
the patched RTL gives the expected behaviour:

- ``eco/synth.tcl`` synthesizes both revisions with the base flow's recipe
  (flat, Booth, Kogge-Stone, ABC to sky130hd at 8.5 ns), so register names
  match.
- 2,048 random vectors, applied by name to every register output, port and
  macro output of both netlists, compare each register's next state. 56 bits
  change, all in stage 1 of ``u_bin_processor.u_weight_update``, and 4
  registers are new.
- Every net of the base fan-in cone of those 56 bits is a candidate (814
  nets). Twelve vectors on which the revisions differ are hard constraints,
  each candidate has a select that frees its value, and z3 minimizes the
  selects (partial MaxSAT). The freed nets form a minimum correction set.
- The set is then tried on every input: the base cone is copied once for each
  choice of values at the set's nets, and a single input that defeats all
  copies would join the vectors for another round. None exists, so the points
  suffice. Blocking the set and solving again finds no other of its size.

The search gives two nets, the outputs of ``freeze_held`` and ``leak_off``.
A skipped bin must zero the aligned gradient and the leak, which are exactly
what these two registers select.

=========== ================================================ ==============================
role        register or net (flat netlist)                   use
=========== ================================================ ==============================
sink        ``u_bin_processor.u_weight_update.freeze_held``  its loads in the stage-1 cone
                                                             take ``freeze_held | skip``
sink        ``u_bin_processor.u_weight_update.leak_off``     its loads take
                                                             ``leak_off | skip``
source      ``adapt[15:12]``                                 the new flops, on the clock of
                                                             ``u_config_parser.u_adapt_gate``
source      ``u_bin_processor.u_power_update.previous``      P of the bin (``weight_data``
                                                             bits 39:32 and 7:0 in the RTL)
new flop D  ``u_config_parser.g_staged[0..3].entry[18:12]``  the staged writes, scanned for
            and ``u_config_parser.staged_count``             ADAPT as for bits 11:0
=========== ================================================ ==============================

The new flops take their names from the parser output that they drive. They
reset with the other ADAPT flops, through ``u_reset_sync_core``.

================================================= ======== ======== ===========
figure                                            pcc      pcc_eco  difference
================================================= ======== ======== ===========
cells, whole netlist                              56,072   56,243   +171
flops                                             7,483    7,487    +4
cells in the fan-in of the changed registers      762      837      +75
(and of the new flops in ``pcc_eco``)
generic gates in the same fan-in                  715      837      +122
================================================= ======== ======== ===========

The whole-netlist figure includes ABC's restructuring of logic that the patch
does not touch. We take the cone figures, 75 cells and 4 flops, as the size of
the patch, against the estimate of about 90 gates. The flops' fan-in alone is
45 cells, most of them shared with ADAPT[11:0].

Layout ECO
----------

``eco/layout.tcl`` edits the base's routed database (``build/flow/final.odb``,
or ``$(ECO_BASE_FLOW)/final.odb``) and writes the ECO's own database, DEF,
netlists and report into ``build/eco/flow``. ``make eco-layout`` runs it, stamped
on the content of its inputs like the base flow's stages. A round goes as
follows:

- The base netlist is dumped and ``eco/netlist_patch.py`` compares it with the
  patched synthesis by bit-parallel simulation of every register, macro and
  port input. Registers are paired by name, without the cell type that Yosys
  appends. Gate and net names are not used.
- At the two patch points of ``make eco-points`` (``freeze_held`` and
  ``leak_off``), one simulation for each choice of constants gives the vectors
  on which that choice is allowed. A net of the patched synthesis, or its
  complement, that fits them all replaces the point at its loads in the
  changed cone. Its fan-in is copied from the patched synthesis, and a patched
  net whose function the base already computes over the same registers and
  ports is taken from the base. The new registers' inputs are copied alike.
- The edited netlist is simulated again on other vectors and every input must
  match the patched synthesis. Dead gates are then swept.
- The new flops become ``sdfrtp`` twins, as in ``flow/scan.tcl``. Each takes the
  clock leaf, scan enable and place of the nearest ADAPT flop, so no clock
  buffer is added. The chain is opened after an ADAPT flop whose successor is
  an ADAPT flop too, and every chain is traced again into
  ``build/eco/flow/scan_chains.txt`` and compared with the base's listing.
- The new gates start at the centre of their neighbours. Every other cell is
  LOCKED while ``detailed_placement`` runs, and fill within 20 um is taken out.
  The reach grows where a flop finds no gap. A last round may free plain gates
  nearby, which never ran.
- ``repair_design`` buffers the new nets while every base net is dont_touch.
  The ADAPT flops sit in the parser and the skip decision in the bin
  processor, about 1.2 mm apart.
- ``global_route -start_incremental`` is started before the edits, wires of
  every net whose pins changed are destroyed, and ``-end_incremental`` routes
  them. Antennas are checked net by net on the changed nets.
  ``repair_antennas`` runs only when one of them breaks a rule, because on the
  run-12 base it would also repair 1,604 base nets.
- ``detailed_route`` (bounded by ``ECO_ROUTE_ITERATIONS``, default 1), a new
  antenna check and up to three repair rounds follow, then fill,
  ``global_connect`` and the outputs.

``ECO_DETAILED_ROUTE=0`` stops after global routing. We need it on the run-12
base, whose detailed routing holds 777,669 violations. One pass of the router
over it took 31 minutes on 14 threads, and the ECO is held to four.

Results on the run-12 base
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage was run with ``ECO_DETAILED_ROUTE=0`` on four threads. It took 1 min
55 s, and the GDS stream-out took 16 s.

======================================== ============================================
figure                                   result
======================================== ============================================
cells added                              74 (54 gates, 4 ``sdfrtp_1``, 16 buffers),
                                         goal at most 150
base cells moved                         0 of 152,840, goal at most 300
dead gates removed                       3 buffers of the old ``freeze_held`` and
                                         ``leak_off`` fan-out
fill                                     3,614 removed, 3,526 placed
nets routed again                        119
antenna violations on the changed nets   0 on the global routes
inputs checked against the synthesis     9,525 on 512 further vectors, 0 differ
scan chains                              17 traced, the new flops in
                                         ``scan_in_core[8]`` after ``adapt[7]``
setup, ss, global-route parasitics       clk_core -2.857 ns at 54 endpoints
worst path through the patch             ``previous[8]`` to ``stage1_sum[1]``,
                                         -2.857 ns
hold, ff                                 -0.131 ns, as in the base's final report;
                                         through the patch +0.322 ns
======================================== ============================================

The clock leaf of the new flops is
``clknet_1_1__leaf_u_config_parser.u_adapt_gate.u_icg_copy191_gclk``, the leaf of
``adapt[7]``.

What did not run:

- ``detailed_route`` and the antenna check on its wires. The new nets have
  global routes only, so the DEF and GDS leave them open.
- ``repair_timing``. With the base held dont_touch it stopped on ODB-0372 (a pin
  of a dont_touch net), so the path from P through the skip decision stays at
  -2.857 ns.
- ``make eco-signoff``. ``signoff validate`` accepts ``signoff/pcc_eco.toml``.
  Whether the command counts fill among ``cells_added`` is not known yet.
- ``make eco-layout`` as a whole. It was stopped while ``eco-synth`` ran. The
  stage and the stream-out were run alone, with the make targets' commands.

Open items
----------

- The layout ECO has no detailed routing yet. It waits for a base whose own
  routing is clean.
- Gate-level simulation, equivalence and every layout and timing check of
  ``pcc_eco`` wait for a routed ECO database.
- The skip decision puts a leading-one encoder, an adder and a compare
  between the P capture flops and the stage-1 selects, a path that the base
  does not have. At global route it misses by 2.857 ns.
