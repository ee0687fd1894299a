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
on the content of its inputs like the base flow's stages. Every object is found
by query, so the script does not depend on the floorplan. A round goes as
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
- The new gates start at the centre of their neighbours, with the new
  registers left out. The skip logic thus gathers at the P registers and the
  stage-1 loads, and the registers' input logic at the staged writes in the
  parser.
- The new flops become ``sdfrtp`` twins, as in ``flow/scan.tcl``, and each takes
  the clock leaf, scan enable and place of an existing register chosen by
  ``ECO_REGISTER_LEAF`` (below). A leaf is traced through buffers to its port,
  and a clock gate on the way marks it as gated. The chain is opened after the
  chosen register, whose scan successor is on the same leaf, so no new passage
  between leaves appears. Every chain is traced again into
  ``build/eco/flow/scan_chains.txt`` and compared with the base's listing. The
  reset comes from the nearest copy in the reset's buffer tree.
- On an ungated leaf, a ``mux2`` on each D input holds the register while the
  enable of ``u_config_parser.u_adapt_gate`` is low. With ``scan_en`` at 0 this
  is the clock gate's function, and the equivalence check proves clock gates as
  enables. One new buffer takes the enable from its base driver and stands
  beside the gate; each multiplexer stands beside its register, so that the
  long wire to the registers is the enable's, driven by a buffer and given
  repeaters by the new-net repair. Up to run 24 the multiplexers stood beside
  the gate and drove that wire themselves, and the reset's 5 ns max_delay in
  shift mode reached ``adapt[13]``'s D pin 0.623 ns late at ss, 1.39 ns of it
  in the multiplexer and the two repeaters after it.
- Every other cell is LOCKED while ``detailed_placement`` runs, and fill near
  the new cells is taken out for it. After routing, ``filler_placement`` fills
  the gaps, and a filler that lands exactly on a removed one's place takes back
  its name.
- ``repair_design`` buffers the new nets while every base net is dont_touch, at
  a slew margin of 40% and a wire length limit of 250 um. ``repair_timing``
  then sizes and swaps pins of new cells and of the base gates on the patch's
  failing paths (since run 23: gates only, never registers, clock cells or tie
  cells), with every other base cell dont_touch and a setup margin of 0.3 ns.
  ``eco.rpt`` lists each resized base gate. Buffering is left out of it, and
  the base nets stay free of dont_touch there, because sizing a cell on a
  dont_touch net stops on ODB-0372. In a trial on run 22's base with
  ``ECO_DETAILED_ROUTE=0``, 25 base gates were free and four were resized,
  all on the reset's path to the new registers; one of them moved.
- A hold path through the patch with less than 0.2 ns at ff on placement
  parasitics gets a ``dlygate4sd3_1`` in front of the input pin of a new gate
  on it: of those pins, the one with the most setup slack at ss through it,
  and only if that is at least 1.5 ns. Only that branch is slowed, and no base
  load sees a new cell. ``repair_timing -hold`` is not used, since it buffers
  at the endpoint, on a base net. On run 24's base the estimate here gave
  +0.096 ns through ``eco_cell_52`` and ``eco_cell_53`` from
  ``u_weight_update.freeze_held``, and sign-off's extraction -0.024 ns; hence
  the 0.2 ns margin. ``eco.rpt`` lists the delay cells and the worst hold
  slack through the patch before and after. This repair works on placement
  estimates at ff; the closing rounds (below) decide hold at ss, tt and ff
  on sign-off's parasitics of the routes.
- ``global_route -start_incremental`` is started before the edits, wires of
  every net whose pins changed are destroyed, and ``-end_incremental`` routes
  them. Since run 23, a rerouted net whose guides reach more than 50 um beyond
  the box of its pins is held to that box (``flow/guides.tcl``): in run 22's
  ECO the base net ``u_power_update.previous[5]`` had come back 1,505 um long
  for pins within 214 x 171 um, 348 fF at ss against 92 fF in the base, on
  the patch's worst path. In the trial above 22 of the 138 rerouted nets were
  held. Antennas are checked net by net on the changed nets. A net that breaks
  a rule gets a ``diode_2`` beside each of its loads and is routed again.
  ``repair_antennas`` is not used, because it works on every net of the block
  and on the run-12 base would add diodes to 1,604 base nets.
- Detailed routing (bounded by ``ECO_ROUTE_ITERATIONS``, default 3) runs in
  a process of its own, ``eco/held_route.tcl``. The router works over the
  whole die and rips up and routes again any net near a marker, base nets
  that no change touched among them, and wire type FIXED and dont_touch do
  not stop it: on run 27's base, with the router in the stage's own session,
  ``u_config_parser.g_staged[0].entry[1]`` came back with an antenna
  violation, ``g_staged[3].entry[15]`` at 684 fF, and sign-off listed 233
  LVS shorts against the base's 183. The stage therefore writes its database
  as DEF, with the guides of the nets that have none and the list of them;
  the process reads the DEF, turns every net that has wires into special
  wiring, each shape of its wire a special box, so that the router takes
  those shapes as fixed, and routes the listed nets alone. Their wires come
  back op by op through OpenROAD's wire decoder and encoder
  (``held_replay``); the decoder gives no patch offsets in Tcl, so they are
  read from the DEF that the process writes (``eco/held_rects.py``). With
  every other net held, the router leaves markers between routed and held
  nets: on run 29's detailed routes with 63 nets' wires
  destroyed, 76 markers after 4 iterations, every one between a routed
  and a held net, and 72 after 5. Freeing the base nets of those markers
  and routing them with the others gave 417 markers on the 110 nets, so
  they stay held. The short markers that name a changed net are counted in
  ``eco.rpt``, those of earlier runs kept for the nets that no later run
  routed again. On run 30's database after its first route ECO round,
  used as a stand-in base (no fill, not signed off), the stage's first
  held-net run routed its 138 changed nets to 964 markers, 210 of them
  shorts naming a changed net; the trial was stopped after its second
  run. ``ECO_HELD_ROUTE=0`` puts the router back in the stage's own
  session, over every net, as before. A
  changed net that breaks an antenna rule on its detailed route gets a diode
  beside each of its loads, and the router runs again with a fresh check
  after it, up to three router runs. No diode goes in without a router run
  after it; a violation left after the third run stays listed in
  ``eco.rpt``. With ``ECO_HELD_ROUTE=0`` a changed net whose pins span more
  than 300 um (half perimeter) gets its diodes before the first run, since
  each router run over the whole die routes it again; the held-net runs
  give none ahead (on run 30's base such diodes, 36 on the reset net of
  the new adapt registers, took shift recovery from ``rst_core_n`` to
  -0.076 ns).
- The stage records each base net's wire when it reads the base (the sorted
  entries of its encoding, without the entries that point at other entries,
  so that the same paths in another order count as the same wire), and after
  every router run a base net whose wire differs joins the changed nets: the
  antenna checks, the closing rounds' register rule and ``eco.rpt`` treat it
  as one. With the held-net router runs no base net should so differ. After
  every router run the stage also counts the router's short markers that
  name a changed net, which sign-off's LVS finds as shorts, and ``eco.rpt``
  gives the count of the last run.
- Closing rounds decide the patch's timing on sign-off's parasitics of the
  ECO's routes (``flow/closure.tcl``, shared with the base flow's
  ``route_final`` stage). Each round writes the database without fill into
  ``build/eco/flow/closure/roundN``, has ``signoff run
  signoff/pcc_eco.toml --only parasitics`` extract it, and times the paths
  through the new cells: setup at ss, and hold at ss, tt and ff. A setup miss
  through the patch lets the new cells, the base gates on the failing paths
  and the registers that start them change size (``repair_timing`` by sizing
  and pin swaps); a register on such a path whose output net the ECO routed
  again and whose output slew passes the SDC's 1.0 ns takes the strongest
  drive of its function, and ``eco.rpt`` lists each register so changed. A
  timing pin is mapped to its database instance by object
  (``sta::sta_to_db_pin``), since the timer's name of a register with a bus
  index lacks the escapes that the database keeps. A pin over the SDC's slew
  or capacitance limit at ss that the base's final extraction does not list
  (``build/flow/route_final_electrical.rpt``, written by the base flow's
  ``route_final`` stage), or lists more than 1% lower, is a new fault: the
  cell that drives its net, if it is a new cell, a gate that may move or a
  register, takes the strongest drive of its function, and ``eco.rpt`` lists
  each change and each fault that no change could take. A hold miss at any
  endpoint (the base meets hold at every corner, so each miss comes from
  the ECO) gets a ``dlygate4sd3_1`` in front of an input on its path, of a
  new gate or on a net that the ECO changed, chosen as in the first hold
  repair but on the extraction, after the round's setup and electrical
  repairs: on run 30's base, upsizing the repeater ``wire3891`` for a new
  slew fault at ``u_power_update.previous[12]``'s D pin left that
  register 0.044 ns short of hold at ff when only paths through the patch
  were repaired. The changed cells are
  legalized, their nets routed again as above, and the next round extracts
  the new routes. The rounds end on one that finds nothing to repair, on one
  whose setup repair gained nothing and which misses no hold and lists no
  new fault, or after two repairs, and ``eco.rpt`` lists each round. The
  timing in ``eco.rpt`` is that of the last round's extraction.
- Fill, ``global_connect`` and the outputs follow.

``ECO_DETAILED_ROUTE=0`` stops after global routing, for work on the patch
alone.

Register placement
~~~~~~~~~~~~~~~~~~

The skip decision puts a leading-one encoder, an adder and a compare between
the P registers and the stage-1 selects, a path that the base does not have.
The ADAPT register sits in the parser, about 1.8 mm (Manhattan) from the P
registers on the run-12 base. We tried the four settings of
``ECO_REGISTER_LEAF`` on that base, with ``ECO_DETAILED_ROUTE=0``. Slack is
at ss with global-route parasitics and ``constraints/flow.sdc``, which leaves
``scan_en`` and ``test_mode`` free.

================== ================================ ============ ======================================== =====
setting            register leaf and place          clk_core WNS worst path through the patch             cells
================== ================================ ============ ======================================== =====
``bus``            ADAPT gate's leaf, in the parser -0.834 ns    ``adapt`` to ``stage1_sum``, -0.834 ns   100
``ungated_bus``    ungated leaf beside the parser   -1.178 ns    ``adapt`` to ``stage1_sum``, -1.178 ns   106
``ungated_loads``  ungated leaf at the P registers  +0.331 ns    ``rst_core_n`` to ``adapt`` D, -1.415 ns 134
``ungated_middle`` ungated leaf halfway (default)   -0.049 ns    ``adapt`` to ``stage1_sum``, -0.049 ns   118
================== ================================ ============ ======================================== =====

- With ``bus``, the ADAPT leaf's insertion delay is 3.55 ns against 2.24 ns at
  ``stage1_sum``, and the register outputs cross the die behind it.
- With ``ungated_bus``, the global routes of the crossing detour, and one
  segment of the repeater chain takes 1.47 ns.
- With ``ungated_loads``, every clk_core path passes. What misses is the 5 ns
  ``set_max_delay`` from ``rst_core_n``, which reaches the ADAPT enable through
  the reset synchronizer's ``test_mode`` bypass and then crosses the die to the
  new registers. ``constraints/func.sdc`` sets ``test_mode`` to 0 and cuts that
  path, but the shift mode keeps it.
- ``ungated_middle`` splits the crossing between the two paths. The reset's
  path to the D pins passes by 0.12 ns, and the path from the new registers
  through the skip decision misses by 0.049 ns at two ``stage1_sum`` bits.

The rows for ``bus`` and ``ungated_bus`` come from runs made before the fill
step took its present form.

Results on the run-12 base
~~~~~~~~~~~~~~~~~~~~~~~~~~

All runs used four threads and a copy of the run-12 base (``ECO_BASE_FLOW``).
The one run with detailed routing used ``ungated_loads`` and stopped at the
fill step (below). The default, ``ungated_middle``, was run with
``ECO_DETAILED_ROUTE=0`` in 157 s, and its database, GDS and report stand in
``build/eco/flow``. The GDS stream-out took 18 s.

Before and after, through the patch (global-route parasitics, ss for setup and
ff for hold, ``constraints/flow.sdc``):

========================================= ================== =================
figure                                    previous placement now
========================================= ================== =================
setup, clk_core paths through the patch   -2.857 ns          -0.049 ns
worst setup endpoint through the patch    ``stage1_sum[1]``  ``stage1_sum[1]``
setup, 5 ns max_delay from ``rst_core_n`` met                +0.12 ns
hold through the patch                    +0.322 ns          +0.347 ns
clk_core setup WNS, whole block           -2.857 ns          -0.049 ns
clk_core hold WNS, whole block            -0.131 ns (base)   -0.131 ns (base)
cells added (goal at most 150)            74                 118
base cells moved (goal at most 300)       0                  0
========================================= ================== =================

The 118 cells are 54 gates of the patch, 4 ``sdfrtp_4``, 4 ``mux2_8`` hold
multiplexers, the enable buffer and 55 repeaters on the new nets. Of 5,267
fillers taken out for legalization, 5,011 are back under their own names and
105 new ones fill the rest. The new registers sit on
``clknet_leaf_85_clk_core_port_regs``, 173 um from the halfway point, after
``u_sram_r.g_port0_reads.read_issued`` in ``scan_in_core[2]``. The other 16
chains match the base's listing.

We also timed the database in both sign-off modes, with placement parasitics
and the modes' own constraints:

===== ================================ ===================================
mode  setup through the patch, ss      hold through the patch, ff
===== ================================ ===================================
func  +0.16 ns (``stage1_sum[12]``)    +0.31 ns
shift -0.26 ns (``rst_core_n`` to      +0.31 ns
      ``adapt[15]`` D, 5 ns max_delay)
===== ================================ ===================================

The shift mode holds ``test_mode`` at 1, so the reset reaches the ADAPT enable
through the synchronizer's bypass, and the check on the D pin stands although
``scan_en`` selects the scan input. The placement estimate reads this path
0.38 ns worse than the global routes, so only extraction will settle it.

Detailed routing
~~~~~~~~~~~~~~~~

The routed run (``ungated_loads``, 134 cells before diodes) took 3,585 s in
all, on four threads. Each ``detailed_route`` covers the whole die, and on this
base it mostly works on the base's own markers:

===== ============ ============ ============== =========================== ===============
round pin access   iteration 0  iteration 1    violations after            antenna breaks
                                                  iterations 0 and 1       on changed nets
===== ============ ============ ============== =========================== ===============
0     7 min 12 s   4 min 35 s   4 min 46 s     784,707, then 786,148       9
1     7 min 39 s   6 min 52 s   6 min 58 s     1,571,924, then 1,573,590   1
2     7 min 25 s   4 min 08 s   4 min 17 s     2,359,835, then 2,362,024   0
===== ============ ============ ============== =========================== ===============

The count grows by about 786,000 with every run, so each run seems to report
the base's markers again on top of the last. The global routes of the changed
nets broke no antenna rule. After rounds 0 and 1 the nets that broke one got
diodes beside their loads and were routed again, and after round 2 none broke
a rule.

The run then stopped in ``check_placement`` after fill (DPL-0033). Fillers put
back with ``dbInst_create`` after each legalization were not seen by
``filler_placement``, which placed its own over them. The stage now puts back
a filler's name only after ``filler_placement``, where a new filler lands on a
removed one's place. That version was run without detailed routing only.

``ECO_ROUTE_ITERATIONS`` (default 3, so iterations 0 to 3) bounds each run
of the router, and ``ECO_DETAILED_ROUTE=0`` leaves it out. On the run-12 base
three rounds take about an hour on four threads. On a base whose routing is
clean, each round should be shorter, since the router then finds little to
repair.

The own checks of ``signoff-own-eco`` were run one by one on the default's
netlist and database, with the make variables of that target:

=============================== ===================================================
check                           result
=============================== ===================================================
``check-scan-shift``            pass, 17 chains, 7,487 flops, every chain in the
                                order of ``build/eco/flow/scan_chains.txt``
``check-passthrough``           pass, 133 bits
``fourstate``                   pass, no control output unknown after reset
``check-insertion``             pass, largest clk_dec insertion 2.794 ns, on the
                                placement estimate because the ECO has no SPEF
                                from the sign-off command yet
=============================== ===================================================

What did not run:

- A routed ECO database. The one in ``build/eco/flow`` has global routes for
  the changed nets only, so its DEF and GDS leave them open.
- Detailed routing of the default setting. The routed run used
  ``ungated_loads``.
- Extraction on detailed routes. Every figure above uses global-route or
  placement parasitics.
- ``make signoff``, ``make handoff-eco`` and ``make eco-signoff``, and
  ``check-insertion`` on extracted parasitics. ``make -n signoff`` gives the
  order: the base to
  GDS, ``eco-gds``, ``handoff``, ``handoff-eco``, ``signoff-run``,
  ``signoff-run-eco``, ``signoff-own`` and ``signoff-own-eco``.
- ``make eco-layout`` as a whole. The stage was run alone, with the make
  target's command, on the synthesis and patch points already in
  ``build/eco``.

Results on the run-13 base
--------------------------

The stage then ran on run 13's routed database (the three-row floorplan),
with the default ``ungated_middle`` and ``ECO_DETAILED_ROUTE=0``, followed by
``make eco-gds`` and ``make signoff-run-eco``. The stage took 155 s.

=============================== ===================================================
figure                          run 13 base
=============================== ===================================================
cells added                     79, of them 4 registers (at most 150)
base cells moved                0 of 209,383 compared (at most 300)
dead gates removed              3
nets routed again               125, global routes only
new registers' chain            ``scan_in_core[2]``, 17 chains traced
setup, ss, global-route         -0.863 ns through the patch (previous P bits to
parasitics                      ``stage1_carry[2]``); the base's own worst paths
                                are worse
hold, ff                        +0.473 ns through the patch
=============================== ===================================================

The sign-off run of ``pcc_eco`` passed lock, design, size, structure,
placement, grid, equivalence with the changed RTL, bench, crossings, the
frozen base and tree, macros, corners, coverage, exceptions, constrained,
sdc and power. Parasitics, LVS and routing fail on 126 open nets, the
changed nets that have no detailed routes. Antenna, electrical, slack,
clocks and DRC fail with the base's own open items, which stand under
``pcc:`` in ``signoff/pending`` and are listed for ``pcc_eco`` too.

Results on the run-30 base
--------------------------

The stage of commit ``aac4c3b`` ran on run 30's routed database with
``make -o eco-points -o eco-synth -o eco-sources eco-gds`` (3,197 s on 14
threads; six held-net router runs of 307, 131, 360, 91, 163 and 81 s).
Two passes before it, of the stages of commits ``be10be3`` and
``6c54b0e``, and a variant with ``ECO_HELD_ROUTE=0`` are in run 30's
record, with what each showed.

=============================== ==========================
figure                          run 30 base
=============================== ==========================
cells added                     116 by the stage, of them 4
                                registers, 1 hold delay
                                cell on the extraction, 5
                                on placement estimates and
                                31 antenna diodes
                                (85 by the command's
                                count; at most 150)
base cells moved                31 of 205,631
nets routed again               338, 32 of them held to
                                the box of their pins
antenna on the changed nets     0 on the global routes, no
                                diodes ahead; 3, 0, 2, 0,
                                4 and 0 violations after
                                the six router runs
short markers on changed nets   1,245 after the last run
closing round 0                 setup through the patch
                                -1.113 ns at ss, no hold
                                miss, 107 new slew or
                                capacitance pins at ss
closing round 0 repair          64 cells resized for
                                setup, 18 for slew or
                                capacitance, 217 nets
                                routed again
closing round 1                 -0.609 ns; one base
                                endpoint misses hold; 45
                                new pins
closing round 1 repair          1 resized for setup, 4 for
                                slew or capacitance, 1 hold
                                delay cell, 25 nets
closing round 2                 -0.589 ns (``rst_core_n``
                                to ``adapt[14]``), no hold
                                miss, 35 new pins, whose
                                drivers are the strongest
                                of their function
=============================== ==========================

``make signoff-run-eco ECO_CORES=8`` gave SIGNOFF OPEN for ``pcc_eco`` with
23 checks passed, among them equivalence with the changed RTL, the frozen
base and tree, parasitics, the bench, gate-level simulation, coverage,
mutants (27 of 30 and 17 of 20) and the goals on cells added (85) and
moved (31). Hold passes at every corner in both modes (+0.111, +0.056 and
+0.050 ns at ss, tt and ff). Setup at ss misses by 1.277 ns on 63
endpoints on the base's path (the base: -1.270 ns); shift setup misses by
0.589 ns on 4 endpoints, ``rst_core_n`` to the new adapt registers' D
pins, and shift recovery by 0.030 ns on 6 endpoints (worst
``u_weight_update.align_down``): the four new registers join the reset
net net3127, whose load rises from 142 to 165 fF, where the base meets
recovery with 0.015 ns to spare. Of the command's 1,259 antenna nets none
is missing from the base's 1,269. The command lists 16,001 routing
violations (the base 15,995), 2,774 DRC markers (2,650), 215 LVS shorts
(175) and 589 SRAM-edge faults (580), and 1,507 pins over the slew or
capacitance limit at ss (1,528), 24 of them not on the base's list, at
``_47620_`` and ``_47631_`` (``nor4_4`` base gates that drive new loads),
``_53605_`` and ``_60942_/A3``. ``make signoff-own-eco``: scan shift
through 17 chains and 7,487 flops, ``clk_dec`` insertion (2.896 ns), the
pass-through stages and the four-state simulation pass, and the DRC over
the SRAMs fails with 881 markers in 8 of 8 clips (the base 824). ``make
handoff-eco`` wrote all 13 views of ``pcc_eco``.

Results on the run-27 base
--------------------------

The stage of commit ``773c7f9`` ran on run 27's routed database with
``make eco-gds`` (2,172 s on 14 threads; four router runs of 322, 316, 314
and 288 s). The synthesis and patch points of the run before were kept
(``make -o eco-points -o eco-synth -o eco-sources eco-gds``); the patch and
its inputs were unchanged.

=============================== ==========================
figure                          run 27 base
=============================== ==========================
cells added                     165 by the stage, of them 4
                                registers, 16 buffers on
                                the new nets, 2 hold delay
                                cells and 84 antenna diodes
                                (81 by the command's
                                count; at most 150)
base gates resized              5 on placement estimates,
                                59 cells in the closing
                                round; 21 of 205,799 base
                                cells moved
nets routed again               252, 34 of them held to
                                the box of their pins
antenna on the changed nets     0 on the global routes;
                                diodes before the first
                                router run on the 16 nets
                                whose pins span over
                                300 um; 4, 0, 1 and 0
                                violations after the four
                                router runs
closing round 0                 setup through the patch
                                -4.734 ns at ss, 4
                                endpoints through the patch
                                miss hold (worst -0.060 ns
                                at tt)
closing round 0 repair          59 cells resized, 2 hold
                                delay cells, 146 nets
                                routed again
closing round 1                 setup through the patch
                                -2.962 ns at ss, no hold
                                miss at ss, tt or ff
=============================== ==========================

The patch's worst setup path starts at ``u_power_update.previous[11]``,
whose register (``sdfxtp_1``) drives 450 fF with a 6.57 ns slew at ss
after the ECO routed its net again (113 fF on the base). The rule that
gives such a register the strongest drive of its function changed no
register in this run (the log shows no such change): the stage of commit
``773c7f9`` looked registers up by the timer's names, which lack the
escapes that the database keeps in a name with a bus index
(``previous\[11\]$_DFF_P_``). Since commit ``6f51f72`` the closing rounds
map each timing pin to its database instance by object, and the rule
applies to every register that matches it.

``make signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` with 23 checks
passed, among them equivalence with the changed RTL, the frozen base and
tree, parasitics, the bench, gate-level simulation, coverage, mutants (27
of 30 and 17 of 20) and the goals on cells added (81) and moved (21).
Hold passes at every corner in both modes (+0.119, +0.054 and +0.049 ns
at ss, tt and ff). Setup at ss misses by 2.962 ns on 112 endpoints (TNS
-123.1 ns), from ``previous[11]`` through the patch to ``stage1_sum[5]``;
shift setup misses by 0.585 ns on 4 endpoints, ``rst_core_n`` to the new
adapt registers' D pins. Of the command's 1,269 antenna nets, one is not
among the base's 1,274: ``u_config_parser.g_staged[0].entry[1]``, a base
net that no new cell touches, which the ECO's router runs over the whole
die routed again; no changed net is listed. The command lists 15,904
routing violations (the base 14,693), 2,673 DRC markers in 15 rules
(2,525 in 16), 233 LVS shorts (183) and 633 SRAM-edge faults (635), and
1,774 pins over the slew limit at ss (1,630), the worst on nets that the
ECO routed again (``g_staged[3].entry[15]`` drives 684 fF). ``make
signoff-own-eco`` passed: scan shift through 17 chains and 7,487 flops,
the pass-through stages, the four-state simulation, and ``clk_dec``
insertion (2.896 ns), run by itself once the sign-off run had written
its SPEF. ``make handoff-eco`` wrote all 13 views of ``pcc_eco``.

Results on the run-26 base
--------------------------

``make eco-gds`` first ran the stage of commit ``c1d7bf4`` on run 26's
routed database (3,063 s, three router runs bounded at iteration 1). Its
antenna rounds found 2, 1 and 1 violations on the changed nets, and after
round 2, the last, the stage still put a diode on the violating net
(``u_power_update.previous[6]``) and routed it again globally, with no
router run after it. The database then held 17 changed nets without
wires, among them ``previous[6]``, ``previous[7]``, ``previous[8]``,
``previous[11]``, ``power_sum[9]``, six of the patch's own nets and a leaf
net of the clock gate ``g_stage_gate[1]``. ``make signoff-run-eco`` failed
parasitics on them at every corner (``17 of 65809 loaded nets have no or
partial parasitics``) and was stopped; ``make handoff-eco`` stopped on the
same nets. The stage now adds no diode in its last round (commit
``d7b1ddf``), and a violation found there stays in ``eco_antennas.rpt``
and ``eco.rpt``.

The stage of commit ``d7b1ddf`` then ran on the same base (3,058 s, router
runs of 908, 914 and 932 s), and no signal net of its database is without
wires:

=============================== ==========================
figure                          run 26 base
=============================== ==========================
cells added                     90 by the stage, of them 4
                                registers, 16 buffers on
                                the new nets and 11
                                antenna diodes (79
                                by the command's count; at
                                most 150)
base gates resized              5, and 3 of them moved
                                (``_88260_``,
                                ``load_slew4115``,
                                ``rebuffer5251``; 3 of
                                206,016 base cells)
dead gates removed              3
nets routed again               135, 20 of them held to
                                the box of their pins
antenna on the changed nets     0 on the global routes, 1
                                on the detailed routes
                                (``previous[6]``, left by
                                the last round)
new registers' chain            ``scan_in_core[2]``
hold through the patch, ff,     +0.251 ns, no delay cell
placement estimate
=============================== ==========================

``make signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` with 23 checks passed, among them equivalence with the changed RTL, the frozen base and tree, parasitics, the bench, gate-level simulation, coverage, mutants and the goals on cells added (79) and moved (3). Setup at ss misses by
2.124 ns on 99 endpoints (TNS -68.1 ns): the base's ``ref_valid`` to
``ref_ready`` first, then the patch's paths from ``previous[6]`` to the
weight update's first stage (-2.057 ns at ``stage1_sum[5]``), where
``previous[6]``'s register drives 263 fF with a slew of 2.04 ns at ss, on
the net that the last antenna round left with a violation. Hold misses at tt by
0.052 ns (5 endpoints) from ``u_weight_update.freeze_held`` through the
patch to ``stage1_sum[23]``, where the stage's placement estimate at ff
read +0.251 ns, and at ff by 0.034 ns on the base's own
``m0_p0_read_data[4]`` to ``previous[12]`` (5 endpoints, four of them
the patch's). Shift setup
misses by 0.640 ns on 4 endpoints, ``rst_core_n`` to the new adapt
registers' D pins: the reset reaches the ADAPT gate's enable at 3.61 ns
at ss, and the enable's buffer and repeater (0.74 ns) and the ``mux2``
(0.63 ns) come after it. Shift port skew reads 1.530 ns at ss over 7,219
``scan_en`` registers, as on the base. The command lists 16,428 routing
violations (the base 15,168), 2,816 DRC markers in 18 rules (2,611 in 17), 213 LVS shorts (191) and 636
SRAM-edge faults (635), and 1,271 antenna nets (1,275).
``make signoff-own-eco`` passed: scan shift through 17 chains and 7,487
flops, the pass-through stages, the four-state simulation, and ``clk_dec``
insertion (2.896 ns), which was run by itself once the sign-off run had
written the SPEF that it reads. ``make handoff-eco`` wrote all 13 views
of ``pcc_eco``.

Results on the run-24 base, second script
-----------------------------------------

The stage as it now stands (multiplexers beside their registers, hold
delay cells on the patch's own inputs; commit ``11b86ef``) ran on run 24's
routed database with ``make eco-gds`` and the default ``ungated_middle``,
then ``signoff run signoff/pcc_eco.toml`` on its database.

=============================== ==========================
figure                          run 24 base, second script
=============================== ==========================
cells added                     81 by the stage, of them 4
                                registers, 3 antenna
                                diodes and 1 hold delay
                                cell (78 by the command's
                                count; at most 150)
base gates resized              4, none moved (0 of
                                206,027 base cells moved)
nets routed again               133, 15 of them held to
                                the box of their pins
detailed router runs            2, bounded at iteration 1
                                (707 and 625 s)
hold through the patch, ff,     +0.096 ns before the delay
placement estimate              cell, +0.217 ns after
=============================== ==========================

The command gave SIGNOFF OPEN for ``pcc_eco`` with 23 checks passed, the
goals among them. Hold now passes at every corner in both modes (ss
+0.179, tt +0.079, ff +0.044 ns, the base's own paths); the first script
missed by 0.024 ns at ff through ``eco_cell_52``. Setup at ss misses by
1.354 ns on 68 endpoints, the base's ``ref_valid`` to ``ref_ready`` first.
Shift setup still misses from ``rst_core_n`` to the new registers' D pins,
by 0.356 ns on 7 endpoints (first script: 0.623 ns): the reset reaches the
ADAPT gate's enable driver at 3.28 ns at ss, and of the 1.03 ns left before
the D pin's 0.66 ns setup time, the enable's buffer and repeater take
0.73 ns and the ``mux2``'s select input 0.71 ns. The command lists 18,123
routing violations, 3,452 DRC markers, 218 LVS shorts, 714 SRAM-edge
faults and 1,172 antenna nets, the base's own items.

Two variants were run the same way and not taken:

=========================================== ============== ================
variant                                     shift setup,   cells added by
                                            ss             the stage
=========================================== ============== ================
``a22o_1`` on the enable and its inverse in -0.375 ns      82
place of each ``mux2``
``ECO_REGISTER_LEAF=ungated_bus``           -0.335 ns      83 (4 hold delay
(registers beside the parser)                              cells)
=========================================== ============== ================

With the registers beside the parser the enable's wire is short (buffer
0.44 ns), but the ``mux2_1``'s select input takes 0.86 ns; with ``a22o_1``
the inverter and the gate take 0.66 ns behind the long wire. Neither
closes the path, and the a22o on the short wire, which would leave about
0.1 ns, was not run. The ``ungated_bus`` run was stopped after its slack
check; hold passed there too.

The second script's database was overwritten by the variants' runs. A
rerun of it was made while ``flow/settings.tcl`` held met1's routing
adjustment at 0.20 for run 25, which the stage's global routing reads; that
rerun added 147 cells (69 antenna diodes) and its detailed routes left 56
nets open, so it is not counted, and its sign-off run was stopped. The
``pcc_eco`` rows of ``runs/signoff.csv``, the own checks and the hand-off
views therefore remain the first script's on run 24's base (below). The
stage's input files, the base and the settings are again those of the
counted run, but the stage was not run again in this state.

Results on the run-24 base
--------------------------

``make eco-gds`` ran the stage on run 24's routed database (the base flow
with its second route ECO round), then ``make signoff-run-eco``, ``make
signoff-own-eco`` and ``make handoff-eco``.

=============================== ==========================
figure                          run 24 base
=============================== ==========================
cells added                     98, of them 4 registers
                                and 10 antenna diodes (88
                                by the command's count; at
                                most 150)
base gates resized              4, none moved (0 of
                                205,994 base cells moved)
dead gates removed              3
nets routed again               143, 22 of them held to
                                the box of their pins; no
                                untouched net after
                                DRT-1231
detailed router runs            3, bounded at iteration 1
                                (800, 690 and 719 s)
antenna on the changed nets     0 on the global and on the
                                detailed routes
new registers' chain            ``scan_in_core[1]``
new registers, sign-off         setup at ss +2.45 ns
parasitics                      (func), -0.62 ns (shift,
                                from ``rst_core_n``); hold
                                at ff +0.31 ns, at tt
                                +0.60 ns
=============================== ==========================

``make signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` with 23 checks
passed, among them equivalence with the changed RTL, the frozen base and
tree, parasitics, the bench, gate-level simulation, coverage, mutants and
the goals on cells added (88) and moved (0). Setup at ss misses by 1.356
ns on 68 endpoints (TNS -22.1 ns), on the patch's path from
``u_power_update.previous[5]`` to ``u_weight_update.stage1_carry[4]``; the
base's worst is -1.352 ns (``ref_valid`` to ``ref_ready``, -1.354 ns
here). Hold misses at tt by 0.010 ns (2 endpoints) and at ff by 0.024 ns
(3), from ``u_weight_update.freeze_held`` through the patch's
``eco_cell_52`` and ``eco_cell_53`` to the weight update's first stage,
where the base passes hold at every corner; shift setup misses by
0.623 ns on 7 endpoints from ``rst_core_n``, four of them the new
registers. Routing, antenna, DRC, LVS, clocks and electrical stay open
with the base's items: the command lists 18,123 routing violations (the
base 17,855), 3,467 DRC markers (3,172), 213 LVS shorts (185) and 714
SRAM-edge faults (697), and 1,171 antenna nets (1,179). ``make
signoff-own-eco`` passes scan shift (7,487 flops), ``clk_dec`` insertion
(2.942 ns), the pass-through stages and the four-state simulation. ``make
handoff-eco`` wrote all 13 views of ``pcc_eco``. The new registers' slack
was read with OpenSTA on the sign-off SPEF and effective SDC of each
corner and mode.

Results on the run-23 base
--------------------------

``make eco-gds`` ran the stage, with its rerouted nets held to their pins
and base gates on the patch's paths free to change size, on run 23's
routed database, then ``make signoff-run-eco``, ``make signoff-own-eco``
and ``make handoff-eco``.

=============================== ==========================
figure                          run 23 base
=============================== ==========================
cells added                     100, of them 4 registers
                                and 10 antenna diodes (90
                                by the command's count; at
                                most 150)
base gates resized              3, none moved (0 of
                                206,186 base cells moved)
dead gates removed              3
nets routed again               142, 17 of them held to
                                the box of their pins; no
                                untouched net after
                                DRT-1231
detailed router runs            2, bounded at iteration 1
                                (742 and 575 s)
antenna on the changed nets     0 on the global and on the
                                detailed routes
new registers at ss, sign-off   setup +2.43 ns (func),
parasitics                      -0.55 ns (shift, from
                                ``rst_core_n``); hold at
                                ff +0.27 ns, at tt +0.52 ns
=============================== ==========================

``make signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` with 23 checks
passed, among them equivalence with the changed RTL, the frozen base and
tree, parasitics, the bench, gate-level simulation, coverage, mutants and
the goals on cells added (90) and moved (0). Setup at ss misses by 1.532
ns on 169 endpoints (TNS -66.0 ns), on the patch's own path from
``u_power_update.previous[4]`` to ``u_weight_update.stage1_carry[4]``
(run 22's base: -2.934 ns on 319); the base's worst is -1.314 ns. Hold
misses at ss, tt and ff by up to 0.169 ns (5, 14 and 25 endpoints), worst
from ``u_front_end.u_nco.next_phase[9]`` to ``start_phase[9]``, outside
the patch, and shift setup by 0.545 ns on 7 endpoints from ``rst_core_n``
to the new registers. Routing, antenna, DRC, LVS, clocks and electrical
stay open with the base's items: the command lists 18,051 routing
violations (the base 17,894), 3,538 DRC markers (3,252), 195 LVS shorts
(177) and 1,176 antenna nets (1,183). ``make signoff-own-eco`` passes scan
shift (7,487 flops), ``clk_dec`` insertion (2.942 ns), the pass-through
stages and the four-state simulation. ``make handoff-eco`` wrote all 13
views of ``pcc_eco``. The new registers' slack was read with OpenSTA on
the sign-off SPEF and effective SDC of each corner and mode.

Results on the run-22 base
--------------------------

``make eco-gds`` ran the stage on run 22's routed database (the base flow
with its route ECO stage), then ``make signoff-run-eco``, ``make
signoff-own-eco`` and ``make handoff-eco``.

=============================== ==========================
figure                          run 22 base
=============================== ==========================
cells added                     126, of them 4 registers
                                and 41 antenna diodes (at
                                most 150)
base cells moved                0 of 206,351 compared
dead gates removed              3
nets routed again               131; no untouched net
                                after DRT-1231
detailed router runs            2, bounded at iteration 1
                                (755 and 614 s)
antenna on the changed nets     0 on the global and on the
                                detailed routes
new registers' chain            ``scan_in_core[1]``
new registers at ss, sign-off   setup +1.23 ns (func),
parasitics                      -2.13 ns (shift, from
                                ``rst_core_n``); hold at
                                ff +0.39 ns, at tt +0.73 ns
=============================== ==========================

``make signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` with 23 checks
passed, among them equivalence with the changed RTL, the frozen base and
tree, parasitics on every net, the bench, gate-level simulation, coverage,
mutants and the goals on cells added (85 by the command's count) and
moved (0). Hold passes at ss, tt and ff, as on the base. Setup at ss
misses by 2.934 ns on 319 endpoints, and the worst path is the patch's
own: from ``u_power_update.previous[5]``, whose output drives 355 fF with
1.47 ns of slew, through 13 of the patch's gates to
``u_weight_update.stage1_carry[4]``; the base's worst is -2.315 ns. The
stage's own report, on the flow's extraction of the same routes, read
-1.149 ns overall and -0.799 ns through a new cell, so the stage's timing
repair of the patch (six new cells resized) stopped short of what
sign-off finds. Routing, antenna, DRC, LVS, clocks and electrical stay
open with the base's own items: the command lists 13,955 routing
violations (the base 13,384), 2,701 DRC markers (2,619), 208 LVS shorts
(172) and 1,205 antenna nets (1,210). ``make signoff-own-eco`` passes scan
shift (7,487 flops), the pass-through stages and the four-state
simulation, and fails the ``clk_dec`` insertion check at 4.600 ns, as the
base does (4.595 ns). ``make handoff-eco`` wrote all 13 views of
``pcc_eco``. The new registers' slack was read with OpenSTA on the
sign-off SPEF and effective SDC of each corner and mode.

Results on the run-21 base
--------------------------

``make eco-gds`` ran the stage on run 21's routed database, then ``make
signoff-run-eco``, ``make signoff-own-eco`` and ``make handoff-eco``.

=============================== ==========================
figure                          run 21 base
=============================== ==========================
cells added                     134, of them 4 registers
                                and 49 antenna diodes (at
                                most 150)
base cells moved                0 of 206,512 compared
dead gates removed              3
nets routed again               131, and one untouched net
                                after DRT-1231
                                (``net3019``)
detailed router runs            2, bounded at iteration 1
                                (1,086 and 546 s)
antenna on the changed nets     0 on the global and on the
                                detailed routes
new registers' chain            ``scan_in_core[1]``
new registers at ss, sign-off   setup +1.19 ns (func),
parasitics                      -2.17 ns (shift, from
                                ``rst_core_n``); hold at
                                ff +0.41 ns
=============================== ==========================

``make signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` with 23 checks
passed, among them equivalence with the changed RTL, the frozen base and
tree, parasitics on every net, the bench, gate-level simulation, coverage,
mutants and the goals on cells added (85 by the command's count) and
moved (0). Routing, antenna, DRC, LVS, slack, clocks and electrical stay
open with the base's own items: the command lists 16,328 routing
violations, 3,382 DRC markers, 312 LVS shorts and 1,195 antenna nets.
``make signoff-own-eco`` passes scan shift (7,487
flops), the pass-through stages and the four-state simulation, and fails
the ``clk_dec`` insertion check at 4.585 ns, as the base does (4.580 ns).
``make handoff-eco`` wrote all 13 views of ``pcc_eco``. The new
registers' slack was read with OpenSTA on the sign-off SPEF of each corner
and the functional and shift constraints.

Run 20's base
-------------

``make eco-gds`` stopped on run 20's routed database in the stage's
placement check, after the patch was legalized and before any routing::

    [WARNING DPL-0011] Padding check failed (8).
    [ERROR DPL-0033] detailed placement checks failed.

The eight cells are base cells next to a tie cell. Every stage of the
base flow legalizes with one site of padding beside each ``conb_1``, and
the stage checks with it, but run 20's new ``route_repair`` stage
legalized its repair without it. The base flow now gives that stage the
padding too (commit ``a78e950``); run 20 was not routed again, so
``pcc_eco`` stands on run 19's base below.

Results on the run-19 base
--------------------------

``make eco-gds`` ran the stage on run 19's routed database, then ``make
signoff-run-eco``, ``make signoff-own-eco`` and ``make handoff-eco``.

=============================== ========================== ==========================
figure                          run 19 base                run 18 base
=============================== ========================== ==========================
cells added                     134, of them 4 registers   143, of them 4 registers
                                and 49 antenna diodes (85  and 58 antenna diodes (85
                                by the command's count, at by the command's count)
                                most 150)
base cells moved                0 of 207,944 compared      0 of 207,936 compared
dead gates removed              3                          3
nets routed again               131                        131
detailed router runs            2, bounded at iteration 1  3, bounded at iteration 1
                                (691 and 563 s)            (659, 570 and 519 s)
antenna on the changed nets     0 on the global and on the 0 and 0
                                detailed routes
new registers' chain            ``scan_in_core[1]``        ``scan_in_core[1]``
new registers at ss, sign-off   setup +0.37 ns (func),     setup +0.449 ns (func),
parasitics                      -2.552 ns (shift, from     -2.552 ns (shift, from
                                ``rst_core_n``); hold at   ``rst_core_n``); hold at
                                ff +0.41 ns                ff +0.409 ns
=============================== ========================== ==========================

No untouched net stopped the router, and after the stage's two router
runs the changed nets break no antenna rule on their global or detailed
routes.

``make signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` with 23 checks
passed, among them equivalence with the changed RTL (7,487 registers and
168 outputs), the frozen base and tree, parasitics on every net, the
bench, gate-level simulation, coverage, mutants and the goals on cells
added (85) and moved (0). Routing, antenna, DRC, LVS, slack, clocks and
electrical stay open with the base's own items: the command lists 20,807
routing violations, 4,223 DRC markers, 209 LVS shorts and 1,215 antenna
nets. The new registers' slack was read with OpenSTA on the sign-off SPEF
of each corner and the functional constraints. ``make signoff-own-eco``
passes scan shift (7,487 flops), the pass-through stages and the
four-state simulation, and fails the ``clk_dec`` insertion check at
3.818 ns, as the base does. ``make handoff-eco`` wrote all 13 views of
``pcc_eco``.

Results on the run-18 base
--------------------------

``make eco-gds`` ran the stage on run 18's routed database, then ``make
signoff-run-eco``, ``make signoff-own-eco`` and ``make handoff-eco``.

=============================== ========================== ==========================
figure                          run 18 base                run 17 base
=============================== ========================== ==========================
cells added                     143, of them 4 registers   134, of them 4 registers
                                and 58 antenna diodes (85  and 49 antenna diodes (85
                                by the command's count, at by the command's count)
                                most 150)
base cells moved                0 of 207,936 compared      0 of 207,942 compared
dead gates removed              3                          3
nets routed again               131                        131, and one untouched
                                                           net after DRT-1231
detailed router runs            3, bounded at iteration 1  3, bounded at iteration 1
                                (659, 570 and 519 s)       (1,142, 661 and 524 s)
antenna on the changed nets     0 on the global and on the 0 and 0
                                detailed routes
new registers' chain            ``scan_in_core[1]``        ``scan_in_core[1]``
new registers at ss, sign-off   setup +0.449 ns (func),    setup +0.423 ns (func),
                                -2.552 ns (shift, from     -2.379 ns (shift, from
                                ``rst_core_n``); hold at   ``rst_core_n``)
                                ff +0.409 ns
=============================== ========================== ==========================

The changed nets picked up antenna violations on the detailed routes of
two rounds (16, then 1), which took the diode count to 58. With 143 cells
the stage is 7 under the requirement's 150 if diodes are counted. No
untouched net stopped the router this time.

``make signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` with 23 checks
passed, among them equivalence with the changed RTL, the frozen base and
tree, parasitics on every net, the bench, gate-level simulation, coverage,
mutants and the goals on cells added (85) and moved (0). Routing, antenna,
DRC, LVS, slack, clocks and electrical stay open with the base's own items:
the command lists 23,484 routing violations, 5,207 DRC markers, 264 LVS
shorts and 1,171 antenna nets. ``make signoff-own-eco`` passes scan shift
(7,487 flops), the pass-through stages and the four-state simulation, and
fails the ``clk_dec`` insertion check at 4.154 ns, as the base does.
``make handoff-eco`` wrote all 13 views of ``pcc_eco``.

Results on the run-17 base
--------------------------

``make eco-gds`` ran the stage on run 17's routed database with detailed
routing of the changed nets, then ``make signoff-run-eco``,
``make signoff-own-eco`` and ``make handoff-eco``. Run 14's figures stand
beside them.

=============================== ========================== ==========================
figure                          run 17 base                run 14 base
=============================== ========================== ==========================
cells added                     134, of them 4 registers   100, of them 4 registers
                                and 49 antenna diodes (at  and 8 antenna diodes
                                most 150)
base cells moved                0 of 207,942 compared (at  0 of 205,555 compared
                                most 300)
dead gates removed              3                          3
nets routed again               131, and one untouched     138
                                net after DRT-1231
detailed router runs            3, bounded at iteration 1  2, bounded at iteration 1
                                (1,142, 661 and 524 s)     (674 and 570 s)
antenna on the changed nets     0 on the global and on the 0 and 0
                                detailed routes
new registers' chain            ``scan_in_core[1]``        ``scan_in_core[2]``
setup at ss into the new        +0.423 ns (func), -2.379   -0.171 ns on the stage's
registers, sign-off             ns (shift, from            own extraction
                                ``rst_core_n``)
=============================== ========================== ==========================

On run 17's base the detailed router stopped in its first run with
DRT-1231 on ``u_front_end.step_held[2]``'s reset pin, a net that the ECO
did not touch. The stage now destroys that net's wires and starts the
router again, and the router went through. The changed nets picked up antenna
violations on three rounds of detailed routes (13, then 1, then 0), which
took the diode count to 49, against 8 on run 14.

``make signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` with 23 checks
passed, among them equivalence with the changed RTL, the frozen base and
tree, parasitics on every net, the bench with the threshold cases,
gate-level simulation, coverage, mutants and the goals on cells added (85 by
the command's count, which is the 134 less the 49 diodes) and moved (0).
Routing, antenna, DRC, LVS, slack, clocks and electrical stay open with the
base's own items. The own checks of ``pcc_eco`` (``make signoff-own-eco``)
pass scan shift (17 chains, 7,487 flops, 123 lockup latches), the
pass-through stages and the four-state simulation, and fail the ``clk_dec``
insertion check at 4.025 ns, as the base does. ``make handoff-eco`` wrote
all 13 views of ``pcc_eco`` from the ECO's final database.

Open items
----------

- On run 30's base the new adapt registers miss shift setup from
  ``rst_core_n`` by 0.589 ns (run 24's base: 0.356 ns), and shift recovery from
  ``rst_core_n`` misses by 0.030 ns on base registers that share the
  new registers' reset net net3127.
- The held-net router runs leave short markers between changed and held
  nets (1,245 on run 30's base), and sign-off lists 215 LVS shorts
  against the base's 175; DRC markers rise from 2,650 to 2,774.
- 24 pins over the slew or capacitance limit at ss that the base lacks,
  on base gates whose new loads their strongest drive does not carry;
  the stage gives no buffer there.
- The incremental global route wrote its congestion report under a
  garbled file name in the working folder on runs 14 and 17 (OpenROAD's,
  not the script's name), and the report named in the script was never
  written. The files were deleted after the runs, and the stage no longer
  asks for that report.
- Whether the sign-off command counts fill among ``cells_added`` is not known.
  The stage keeps 95% of the removed fillers' names for that reason. The
  goals on cells added and moved passed in run 14.
