Run 02: first placement of the full design
==========================================

The RTL of commit ``6d4dada`` went through the flow to detailed placement
(``make flow-detail``), with timing-driven global placement and repair at
the slow and fast corners (``flow/repair.tcl``). The outline came from the
cell area at the plan's 46%:

==================================== ==========================
figure                               value
==================================== ==========================
synthesized cell area                432,701 um2
scan replacement adds                42,946 um2
placeable area (core less columns)   1,035,386 um2
starting utilization                 45.9%
die                                  2,438.5 x 1,528.6 um
core                                 2,428.3 x 1,517.8 um, 1.6:1
cells after repair                   60,084 (586,491 um2)
scan                                 16 chains of 411 flops on clk_core, one of 268 on clk_dec, 117 lockup latches
==================================== ==========================

The flow reported, after detailed placement (``detail.log``)::

    timing: slow max clk_core wns -3.822 tns -347.020 failing 235
    timing: slow max clk_dec wns 3.187 tns 0.000 failing 0
    timing: fast min clk_core wns 0.118 tns 0.000 failing 0
    timing: fast min clk_dec wns 0.129 tns 0.000 failing 0

``signoff run --early`` on the placed database passed lock, placement
(taps), exceptions, constrained and sdc.

Diagnosis
---------

The failing paths are few and short in stages but long in levels. The worst
runs from ``u_bin_processor.smooth_active`` to
``u_bin_processor.u_power_update.exponent``: after the subtraction of the
smoothing step the path goes through twenty levels of ``o311ai``,
``a311oi`` and ``o21ai`` cells, which is a ripple carry, 13.9 ns in all. An
ideal-clock timing of the synthesized netlist (no wires) shows the same
groups:

=========================================================== ========= =====
endpoint group                                              worst ns  count
=========================================================== ========= =====
R port-0 write data (bin processor)                         -2.91     30
``u_power_update.extended``, ``stage2_difference``          -2.82     29
``u_engine0.window_data`` (rotator output to engine 0)      -2.76     16
``u_front_end.u_nco.start_phase``                           -2.70     4
M0/M1 write data (weight update)                            -2.13     48
``u_front_end.slack``                                       -1.47     7
=========================================================== ========= =====

Unit synthesis had shown that ABC maps wide additions of 20 to 44 bits as
ripple chains with the flow's script, so a 32-bit addition and a mux do not
fit one stage as the plan assumed. Trying the bin processor engineer's
alternative ABC script on the whole design moved the worst group only from
-2.91 to -2.45 ns, so the fix belongs in the RTL: those additions are split
over two stages or made carry-select, and the control is re-timed. The clock
gate enables and reset pins that appear in that table with large figures are
unbuffered high-fanout nets before repair; placement buffers them.

Placement was also switched to plain (not timing-driven) global placement
for the CI stage: it takes 22 s instead of 14 minutes, and timing repair
follows in its own stage.

Mutants
-------

With the bench cases sharpened (commit ``a000360``), signoff's mutant check
caught 17 of 20 in the control draw (14 needed) and 25 of 30 in the full
draw (26 needed). The five survivors of the full draw change nothing at the
pins: an extra write of W1 in the cycle after an abort that is always
rewritten before it is read, a peak of exactly 4 read as 0 (both give a pass
shift of 0), idle reads of R, an operand register that reloads the same
word, and positive saturation of Y, which needs a product that the transform
bounds exclude. They stand in ``signoff/pending``.

Not run
-------

Clock tree, routing, extraction, and every sign-off check after placement.
