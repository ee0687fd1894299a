Run 03: wide additions split over stages (synthesis only)
=========================================================

After run 02 the wide additions that ABC had mapped as ripple chains were
rewritten: a carry-select adder module (``pcc_carry_select_add``), extra
pipeline stages in the power update, the weight update, the product sums,
the rotator, the NCO and the subtractor, with the control re-timed so that
every port still sees the same values in the same cycles. The bench passes
bit for bit (11 of 11) and block_cycles stays 8,997.

Only synthesis and an ideal-clock timing without wires were run on this
RTL (OpenSTA, ss 1.60 V 100 C, 12.2 ns, 0.4 ns uncertainty, 5% late
derate; reset and clock-gate enable pins left out, since placement buffers
them). Placement and repair were not rerun before this record.

======================================================= ========= ========
worst clk_core data endpoints                           run 02    run 03
======================================================= ========= ========
R port-0 write data                                     -2.91     met
``u_power_update`` (extended, stage2/stage4)            -2.82     -2.35
``u_engine0.window_data``                               -2.76     met
``u_front_end.u_nco.start_phase``                       -2.70     met
M0/M1 write data                                        -2.13     met
``u_front_end.slack``                                   -1.47     -0.17
failing data endpoints                                  173       11
cells after synthesis                                   53,909    55,640
======================================================= ========= ========

The last power-update stage (``stage4_low``, ``stage4_carry``) still needs
a split. The new outline is wider (die 2,468 um), so the supply source list
in ``signoff/pcc.toml`` was regenerated from ``flow/pdn.tcl``.

The mutant draw moved with the edited expressions: the full draw now
catches 24 of 30. Survivors 8 (a carry-select block's low sum) and 16 (the
power exponent's leading-one search) are new and need cases that drive the
power update through those carries; they are open.
