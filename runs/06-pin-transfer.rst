Runs 06 and 07: synthesis target and the reference pin transfer
================================================================

Run 06 took the RTL of run 05 (commit ``2397fa4``) through detailed
placement with ABC's delay target lowered from 12,200 ps to 8,500 ps
(``SYNTH_PERIOD_PS`` in ``flow/flow.mk``). The cell count stayed at 55,047
and the outline at 2,477.56 x 1,553.12 um, but placed setup got worse, not
better::

    timing: slow max clk_core wns -4.244 tns -26.211 failing 20
    worst_slack_ns depth endpoints start -> end
    -4.244 18 10 ref_valid -> u_front_end.slack_step[*]
    -1.211 12 1 ref_tag -> u_front_end.slack_step[*]
    -0.150 31 1 bin_r_write_data[*] -> u_bin_processor.output_carry_row[*]

Diagnosis
---------

The pacing slack took its step from ``ref_pin_sample ? delay_step_less :
delay_step``, where ``delay_step_less`` is ``delay_step`` less one. Synthesis
saw through the two candidates and made the select the carry input of a
single 17-bit subtraction, so ``ref_valid`` and ``ref_tag``, which arrive
6.1 ns into the cycle, ran through the whole carry chain. Run 05's split of
the slack update had not touched this select.

Fix
---

The pin transfer is now registered alone (``sample_held``) and both steps
beside it (``step_held``, ``step_less_held``), and the choice is made after
the registers. The slack is updated in the same cycle as before, so every
bench run stays bit-exact (12 of 12). Run 07 is that RTL (commit
``c8eba8f``) through detailed placement.

============================================ ================ ================
figure                                       run 06           run 07
============================================ ================ ================
clk_core WNS, ss 1.60 V 100 C                -4.244 ns        -0.029 ns
clk_core TNS                                 -26.2 ns         -0.036 ns
failing endpoints                            20               3
clk_dec WNS, ss                              +3.187 ns        +2.757 ns
hold, ff -40 C 1.95 V (core / dec)           +0.120 / +0.136  +0.120 / +0.135
cells after detailed placement               62,129           62,812
cell area after detailed placement           625,755 um2      628,253 um2
repair stage                                 1,563 s          1,468 s
============================================ ================ ================

Placed timing uses ideal clocks and placement parasitics. Run 07 meets the
placement targets of -0.6 ns on clk_core and -0.5 ns on clk_dec. Its three
failing endpoints miss by under 30 ps, in engine 1's butterfly and the bin
processor's output sum. Paths from ``rst_core_n`` appear because the
reset's 5.0 ns bound covers the synchronizer bypass as well.
