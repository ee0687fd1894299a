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
06      synthesis target 8.5 ns     detailed   -4.244 / +3.187 ns    -26.2 ns      +0.120 ns   not run  -     625,755
                                    placement
07      pin transfer registered     detailed   -0.029 / +2.757 ns    -0.036 ns     +0.120 ns   not run  -     628,253
                                    placement
08      clock trees, global route   global     -0.994 / +1.409 ns    -12.2 ns      -0.043 ns   91,494   not   681,544
                                    route      after the tree                                            run
09      strip projection (trial)    global     -1.386 / +1.150 ns    -62.2 ns      +0.007 ns   53,905   not   738,814
                                    route      after the tree                                            run
10      met5 over macros, gate      detailed   -9.387 ns extracted   -1,507 ns     -0.296 ns   47,472   47663 700,606
        copies, derived strips      route      (-0.467 / +1.055 ns
                                               after the tree)
11      placement and tree trials   global     not timed             not timed     not timed   9,257    not   not measured
        (strip E kept out,          route,                                                     (placed  run
        routability-driven)         placed                                                     only)
12      full pass: equal strips,    GDS and    -64.101 ns extracted  -5,867 ns     -1.660 ns   58,562   71080 682,450
        strip E kept out, one       sign-off   (-0.844 / +1.364 ns
        make signoff                           after the tree)
13      three macro rows, W0 and W1 GDS and    -4.710 ns extracted   -846.6 ns     -0.546 ns   32,958   28793 672,495
        at the row's ends, SRAM     sign-off   (-0.944 / +1.465 ns
        pin drivers                            after the tree)
14      whole obstruction, scan     GDS and    -7.940 ns extracted   -981.5 ns     -0.298 ns   29,858   26985 658,408
        order by placement,         sign-off   (-0.308 / +2.428 ns
        density 0.70                           after the tree)
15      run 14 with stray clock     GDS,       -4.923 ns extracted   -892.8 ns     -0.248 ns   29,866   not   not measured
        sinks rejoined (sign-off    slack and  (-0.308 / +2.428 ns                                      run
        slack and clocks only)      clocks     after the tree)
16      street sections at half     GDS and    -16.026 ns extracted  about -1,000  -0.636 ns   14,297   9204  678,651
        density, met5 straps every  sign-off   (-0.723 / +1.881 ns   ns
        54.4 um, 100 routing rounds            after the tree)
17      W1 150 um west of the       GDS and    -3.820 ns extracted   -739.4 ns     -0.237 ns   7,988    6098  668,040
        middle row's end            sign-off   (-1.127 / +2.011 ns
                                               after the tree)
18      met4 straps every 40 um,    GDS and    -9.406 ns extracted   -688 ns       -0.391 ns   6,603    5133  668,040
        gap straps every 20 um      sign-off   (-1.127 / +2.011 ns
                                               after the tree)
19      met4 straps every 80 um;    GDS and    -7.763 ns extracted   -741.5 ns     -0.401 ns   6,274    4117  668,040
        repair against the global   sign-off   (-1.127 / +2.011 ns
        routes tried and stopped               after the tree)
20      repair against the global   GDS and    -2.340 ns extracted   -124.5 ns     -0.031 ns   6,048    4553  691,856
        routes, then a second full  sign-off   (-1.127 / +2.011 ns
        global route                           after the tree)
21      met2 at 0.20 in global      GDS and    -8.575 ns extracted   -325.2 ns     -0.073 ns   2,373    3271  688,933
        routing                     sign-off   (-1.127 / +2.011 ns
                                               after the tree)
22      route ECO stage: setup      GDS and    -2.315 ns extracted   -142.0 ns     +0.033 ns   2,373    2619  693,642
        sizing, long-wire buffers,  sign-off   (-1.127 / +2.011 ns
        hold at ss, tt and ff                  after the tree)
23      route ECO on sign-off's     GDS and    -1.314 ns extracted   -56.1 ns      -0.147 ns   2,373    3252  694,308
        parasitics, repeaters       sign-off   (-1.127 / +2.011 ns
        straightened, detoured nets            after the tree)
        held to their pins
24      second route ECO round,     GDS and    -1.352 ns extracted   -15.1 ns      +0.048 ns   2,373    3172  696,822
        unjoined guides held        sign-off   (-1.127 / +2.011 ns
                                               after the tree)
25      met1 adjustment 0.20 and    detailed   -1.139 ns global-     -8.9 ns       not timed   407      not   not measured
        port registers' own clock   route      route estimate                                           run
        buffers (trial, taken                  after repair
        back)
26      channel's third row open,   GDS and    -2.125 ns extracted   -14.6 ns      -0.032 ns   1,525    2611  695,429
        scan_en timed in shift;     sign-off   (-1.169 / +1.224 ns
        rebuilt from synthesis                 after the tree)
27      route_final: hold decided   GDS and    -2.125 ns extracted   -14.7 ns      +0.049 ns   1,525    2525  695,461
        on sign-off's parasitics    sign-off   (-1.169 / +1.224 ns
        of the final routes                    after the tree)
28      port registers' clocks,     GDS and    -1.205 ns extracted   not read      +0.050 ns   1,525    2678  698,182
        pin lookup by object,       sign-off
        long-wire slew at 1.0 ns
29      rebuild from synthesis,     detailed   -2.611 ns global-     -106.0 ns     -0.303 ns   1,525    not   not read
        checks over the SRAMs and   routing    route estimate                      (estimate)           run
        from other starts
30      port registers as sign-off  GDS and    -1.270 ns extracted   -14.75 ns     +0.050 ns   1,525    2650  698,522
        counts them; held-net ECO   sign-off
        router; ECO on run 30
======= =========================== ========== ===================== ============= =========== ======== ===== ==============

Each run that decided something has its record beside this table.
