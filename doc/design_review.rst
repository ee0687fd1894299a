Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has the case that failed, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their ``+test=`` plusarg, model tests by their
pytest name in ``model/test_model.py``. A second review of the plan added the
cases R2-1 to R2-4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - P starts at 0 and a smoothing shift of 8 leaves a 200 LSB bin at 0
       for ever; the normalization gain is then far too large and the
       weights diverge.
     - serious
     - P is a 16-bit float updated with rounding, preset to full scale by
       the sweep, with a floor of 9 on the normalization shift and STEP of
       at least 1.
     - bench ``weak_bins`` (40 LSB bin at SMOOTH 6 from reset, bit-exact);
       model test of the same case
   * - DR-2
     - The window exponent changes between block k and k+1, so pass B of
       block k would read the wrong exponent, and P would mix scales.
     - serious
     - ``eR`` is kept with R, ``|X'|^2`` is scaled by ``4**eX`` before
       smoothing, and pass C aligns ``Gc`` by its exponent. The
       specification lists which unit sets and uses each exponent.
     - bench ``weak_bins`` (reference power stepped across a power of two);
       model test
   * - DR-3
     - With one 8-point group in flight the butterfly waits on its own
       pipeline; a transform takes about 3,650 cycles and the gradient chain
       12,700, over the 9,996 available.
     - serious
     - Two groups in flight, alternating stages.
     - bench ``workload``, figure ``block_cycles`` against 10,000
   * - DR-4
     - Write-side rotation starts a rate change at a sample that depends on
       the reference lead, so two runs of the same data differ.
     - serious
     - Rotation on the read side, with the phase carried from window to
       window by 256 times the rate.
     - bench ``lead_eager`` and ``lead_lazy``: the same case at two leads
       against one expected output
   * - DR-5
     - Turned SRAMs have their met4 supply bars parallel to the met5
       straps, so no via lands and all eight macros float.
     - serious
     - A met5 pair laid over each macro end's bars, tied to the strip
       straps.
     - flow power-grid stage (unconnected-supply check), signoff ``grid``
   * - DR-6
     - With utilization over the core less the macros only, the columns do
       not fit and the real density is 53 to 60%.
     - serious
     - Utilization over the placeable area; the outline follows from the
       cell area (doc/floorplan.rst).
     - ``scripts/check_floorplan.py`` in CI; outline recomputed at each
       synthesis
   * - DR-7
     - Far-port reads put 37 to 70 fF on ``dout`` (limit 27.6 fF), and
       address drivers across the macro cannot meet 0.04 ns.
     - serious
     - Capture flops and address, mask and data registers in the wrapper,
       next to each port; users across the macro read one cycle later.
     - signoff ``electrical`` on the SRAM pins (after routing)
   * - DR-8
     - The sweep cleared only M0 and M1, so the first blocks read
       unwritten W0 and R and go to X.
     - serious
     - The sweep clears all eight macros and the exponents and presets P;
       reference indices below zero read cleared V words.
     - bench ``reset_core`` and ``resets_both`` (first three blocks
       bit-exact); four-state simulation
   * - DR-9
     - ``rst_dec_n`` alone drops words and credits in flight, and a
       neighbour returning credits at once loses them.
     - serious
     - In-flight words and credits are discarded, ``rst_dec_n`` is shared
       with both neighbours, which wait two ``clk_dec`` cycles after it.
     - bench ``reset_dec``
   * - DR-10
     - The forward schedule summed wrongly and the zero halves had no cycles.
     - minor
     - Recounted schedule; zeros substituted by address in the first pass.
     - bench ``workload`` (block_cycles); engine unit tests of zero_half
   * - DR-11
     - A packet split by a boundary applied its first word a block early.
     - minor
     - Whole packets are staged and applied at the next boundary;
       incomplete ones are dropped and flagged.
     - bench ``config`` (straddling and truncated packets)
   * - DR-12
     - A shadow and an active copy of every setting doubles the ECO's flops.
     - minor
     - One register per setting, fed from a four-entry staging buffer.
     - RTL structure; the ECO's own flop count
   * - DR-13
     - Clock-gate test enable on ``test_mode`` leaves the functional enables
       untested in capture.
     - minor
     - SCE on ``scan_en``.
     - RTL structure (``pcc_clock_gate``)
   * - DR-14
     - A full-scale sample rotated by 45 degrees wraps in 16 bits.
     - minor
     - The rotator saturates, in the model and the RTL.
     - bench ``extremes``; model test
   * - DR-15
     - Samples dropped during the sweep shift the echo's lag.
     - minor
     - Both streams start together after the sweep.
     - bench ``reset_core``
   * - DR-16
     - The SRAM read budget left out the macro's own delay.
     - minor
     - About 4.5 ns with the typical view and its 10% derate; every SRAM
       slack is an estimate.
     - constraints (10% derate on the macros); timing reports
   * - DR-17
     - 137 north and 133 south pins need far more width than the
       pass-through logic.
     - minor
     - Strip E is about 130 um wide, set by its pins.
     - ``scripts/check_floorplan.py`` (pin sides)
   * - DR-18
     - ``addr1[7:8]`` sit on the port-0 face.
     - minor
     - Driven from that face; pin sides listed by port.
     - floorplan script
   * - R2-1
     - A carrier that returns after P has decayed is normalized by a small
       P; the gain reaches 8 and the weights diverge.
     - serious
     - Pass A stores the larger of the smoothed power and the current
       ``|X'|^2``, so P rises at once.
     - model test (muted carrier); bench ``weak_bins``
   * - R2-2
     - Rounding errors in the 256 unconstrained taps add up for ever, since
       no gradient reaches them.
     - serious
     - LEAK pulls every weight toward zero by ``2**-(10+LEAK)`` a block.
       Weights below ``2**(9+LEAK)`` do not leak, which bounds the drift
       there; no dither was added.
     - model test (preloaded error in the unconstrained taps); bench
       ``config`` (LEAK)
   * - R2-3
     - With the echo on tap 0 the fractional-delay ramp wraps samples from
       the other end of the window into every output block.
     - serious
     - The window starts at ``256k - D - 128``, so the echo falls on tap 128
       with room on both sides.
     - model test (half-sample delay, cancellation depth)
   * - R2-4
     - Raising D by skipping reference samples leaves two or three blocks
       with windows that span the skip.
     - serious
     - The reference is paced against ``rx_count - D``, with D signed, so
       the window moves and no sample is skipped or repeated.
     - bench ``config`` (DELAY up and down)

Floorplan revision
------------------

The first full pass (run 12) could not route the column floorplan, so the
macros were rearranged in three unrotated rows inside the fixed outline.
The new arrangement was reviewed in the same way before its first layout
run (DR-19 to DR-21). The outline, the region areas, the street heights, the
pin counts, the pass-through corridor, the grid and the half-cycle SRAM
read held. After the trials of run 13 the floorplan note was reviewed once
more, by a reviewer given only the requirements and the note (FR-1 to
FR-5). The corridor's track count, the SRAM read capture, the west pins,
the channel, the static drop per strap and the macro supply vias held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - Only ``addr0[1:0]`` and ``addr1[1:0]`` lie on the data edges.
       ``addr0[8:2]`` sit on the west short edge at 141 to 185 um and
       ``addr1[6:2]`` on the east one at 68 to 97 um. Driven from a street,
       ``addr0[8]`` needs at least 185 um of wire (25 to 40 fF), and even a
       ``clkinv_16`` then gives 0.047 to 0.061 ns against the pin's 0.04 ns.
       81 pins fail so if the gaps are blocked.
     - serious
     - Every gap between facing short edges is 60 um and holds two placement
       bands at the driven pins' heights, one beside each edge, with a hard
       halo of 5 um and met4 straps. An outer short edge with driven pins
       keeps 60 um to the core edge. The last inverter sits within about
       35 um of its pin.
     - signoff's electrical check on every SRAM address, mask and ``dout``
       pin, against the macro's own 0.04 ns since commit ``1c503fc``; the
       floorplan check on the band positions. Run 17: 148 of the 149
       driven pins within 0.04 ns at ss, W0's ``addr1[7]`` at 0.040020 ns
       on the unfinished route. Runs 18 and 19: the command lists no
       address or mask pin over 0.04 ns at ss, tt or ff
   * - DR-20
     - With the south channel blocked, a pin on the channel side of the
       south row reaches a site only through a gap 560 to 760 um away:
       76 to 163 fF on ``dout1`` against 27.6 fF, and far over 0.04 ns on
       the address and mask pins.
     - serious
     - The south row stands in R0, so its read ports face the south street
       and its write ports the channel. The channel holds placement rows
       with met4 straps, open to global placement in the three rows next
       to the macros.
     - signoff's electrical and grid checks; the floorplan check on the
       channel rows
   * - DR-21
     - The memory table left out pass A's and passes B and C's reads of W0
       and W1 port 1 and engine 0's use of W1. It pointed to facing port 1
       south, which sends about 280 nets across the middle row against about
       180 the other way, through a gap of 195 raw vertical tracks.
     - minor
     - The table follows the frozen RTL. W0 and W1 stand in R0 with port 1
       north, and the crossing count includes the far-side users.
     - the crossing count in the floorplan note, made by the floorplan
       script at every run
   * - FR-1
     - The SRAM states 0.04 ns from 10 to 90%, which is 0.030 ns on the
       cells' 20 to 80% scale. At 35 um of met3 an ``inv_16`` gives 53 to
       56 ps at the pin and a ``clkinv_16`` 42 to 46 ps. A band that spans
       20 to 205 um does not bound the distance to ``addr0[8]``.
     - serious
     - Every driven address and mask pin gets its own ``buf_4``,
       ``inv_16`` and ``clkinv_16``, the last within 20 um of the pin, placed
       by the repair stage (``flow/sram_drivers.tcl``). On the tree-stage
       database of run 13 all 149 pins give 0.036 to 0.038 ns (estimate,
       placement parasitics).
     - signoff's electrical check on the routed database; the driver report
       of the repair stage
   * - FR-2
     - A vertical cut through all three rows crosses 266 um of streets and
       channel. Without met1 it offers 737 tracks, against 1,101 nets at
       x = 1,732 um (149%), 980 at 498.5 um and 964 at 745.3 um.
     - serious
     - Open. Global routing after the tree overflows by 33,257 (run 13),
       over W0, W1, V0 and M1 and the streets beside them. Run 14 tried
       the proposed move of W1 (centred at x = 1,516 um, its port-1 pins
       under the bin processor): 51,529 after the tree, against 33,368
       for the run-13 arrangement on the same views, and W0 and W1 side by
       side in the middle with an opening at each end gave 42,075. Both
       raised the router's demand (868k and 851k against 802k cells of
       track), so the run-13 arrangement stands. Run 16 held the street
       sections beside W0 and W1 to half density in global placement and
       thinned the met5 straps: 14,297 after 100 routing rounds. Moving W1
       150 um west of the row's end gave 7,988 in a trial and is in the
       flow, not yet routed.
     - global routing after the tree, in every run record
   * - FR-3
     - The forward chain puts two transforms after t(k), 6,080 cycles or
       more, against 3,500 cycles of latency.
     - none
     - No fault: the output of block k is y(k), made from the previous
       block's window in the previous period, so it starts within about 20
       cycles of t(k) (specification, Schedule).
     - bench ``workload`` (``FIGURE latency_cycles``, 12 cycles)
   * - FR-4
     - The note's utilization is not the density that global placement
       sees once the soft blockages are taken off, about 1.02 mm^2 of
       floor for 0.51 mm^2 of cells.
     - minor
     - The note gives both utilization figures with their definitions and
       the placer's own target density (0.59 after its adjustment).
     - ``scripts/check_utilization.py`` in CI
   * - FR-5
     - The ``clk_dec`` pin has no stated position. A pin on the west edge
       adds over 2 mm of trunk and breaks 3.5 ns of insertion.
     - minor
     - ``clk_dec`` enters on the north edge over the corridor with the
       pass-through pins, stated in the note. Port budgets count from the
       mean arrival at the port registers, as the sign-off command measures
       them.
     - ``scripts/check_insertion.tcl`` on the final database
