Runs
====

======= =========================== ========== ===================== ============= =========== ======== ===== ==============
run     what                        stage      WNS ss (clk_core/dec) TNS clk_core  hold ff     overflow DRC   cell area um2
======= =========================== ========== ===================== ============= =========== ======== ===== ==============
01      trial synthesis             synthesis  not timed             not timed     not timed   -        -     430,368
02      first placement             detailed   -3.822 / +3.187 ns    -347.0 ns     +0.118 ns   not run  -     586,491
                                    placement
03      split wide additions        synthesis  -2.35 ns ideal, no    not timed     not timed   -        -     455,132
                                               wires
04      placement after split       detailed   -3.434 / +3.096 ns    -21.6 ns      +0.117 ns   not run  -     618,987
                                    placement
05      remaining long paths        synthesis  -0.89 ns ideal, no    not timed     not timed   -        -     not measured
                                               wires
======= =========================== ========== ===================== ============= =========== ======== ===== ==============

Each run that decided something has its record beside this table.
