Run 04: placement after the split additions
===========================================

The flow ran through detailed placement (``make flow-detail``) on the RTL
of run 03, taken from the working tree while the last power-update stage
was still being edited, so it is close to commit ``abb740d`` but not
exactly it. The repair stage now removes the long rebuffer strings that
setup repair leaves and repairs those paths again by sizing, and repairs
slew and capacitance once more after sizing.

==================================== ==============================
figure                               value
==================================== ==============================
cells after synthesis                55,807 (456,746 um2)
scan replacement adds                45,228 um2 (7,216 flops)
die                                  2,468.8 x 1,547.7 um
starting utilization                 45.8% of 1,095,031 um2
cells after repair                   62,988 (618,987 um2)
scan                                 16 chains of 434 to 435 flops, one of 268, 120 lockup latches
stage times                          synthesis 70 s, global placement 30 s, repair 1,466 s
==================================== ==============================

From ``detail.log``::

    timing: slow max clk_core wns -3.434 tns -21.623 failing 15
    timing: slow max clk_dec wns 3.096 tns 0.000 failing 0
    timing: fast min clk_core wns 0.117 tns 0.000 failing 0
    timing: fast min clk_dec wns 0.133 tns 0.000 failing 0

The failing groups (``detail_failing_groups.rpt``)::

    worst_slack_ns depth endpoints start -> end
    -3.434 24 10 ref_valid -> u_front_end.slack_step[*]
    -0.066 33 2 u_bin_processor.power_shift[*] -> u_bin_processor.u_power_update.stage2_low[*]
    -0.064 27 1 u_bin_processor.power_carry_row[*] -> u_bin_processor.u_power_update.stage1_power[*]
    -0.056 27 1 g_engine1.u_engine1.u_butterfly.product_real[*][41] -> g_engine1.u_engine1.u_butterfly.rotated_re[*]
    -0.002 26 1 u_bin_processor.u_power_update.extended[*] -> bin_m0_write_data[*]

Diagnosis and next fix
----------------------

TNS fell from -347 ns to -21.6 ns and the failing endpoints from 235 to 15.
Ten of the fifteen come from one path: ``ref_valid`` enters 24 levels of
pacing logic without a register at the pin, after its 6.1 ns input delay.
Layout cannot close that; the front end must register ``ref_valid`` (and
the reference word) at the pin and keep the pacing rule exact on the
registered copy. The other four miss by under 70 ps and should close with
the clock tree's repair or one more split in the power update.

The SRAM address and mask pins keep a transition above the flow's 0.25 ns
repair target on 64 pins, all under the SDC's 1.0 ns limit to which
``[[timing.macro_pin]]`` holds them. Clock trees, routing and every later
check were not run.
