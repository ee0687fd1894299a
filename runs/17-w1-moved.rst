Run 17: W1 moved west, through sign-off and the ECO
====================================================

Run 16 left 14,297 cells of global-routing overflow after the tree, most of
it in the corridor beside the north street, where engine 1 shared the east
end of the middle row with the pass-through's 133 long wires. Trial g of
run 16 moved W1 150 um west of the row's end, which gives engine 1 a strip
of its own between W1 and the corridor, and overflowed by 7,988 with 100
rounds. That move has been in the flow since commit ``40e4131``.

Run 17 is the flow of commit ``eb2c35a``, built at four threads from
synthesis, with 100 global-routing rounds and six detailed-routing passes
on 14 threads. Its tree database is trial g's: the same flow at the same
thread count gave the same setup figure after the tree (-1.127 ns) and the
same overflow. ``make signoff-run``, ``make signoff-own``, ``make handoff``
and the ECO ran on its final database.

::

    route: global routing overflow 7988
    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum
    number of times the total overflow can be increased.
    [INFO DRT-0199]   Number of violations = 107830.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 71294.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 69846.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 44269.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 36013.      (iteration 4)
    [INFO DRT-0199]   Number of violations = 32688.      (iteration 5)
    droute: 1174 nets break an antenna rule after detailed routing
    SIGNOFF OPEN pcc (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

The global router stopped by itself after 89 of its 100 rounds (GRT-0230),
so more rounds would not lower the 7,988.

================================ =================== ===================
figure                           run 16              run 17
================================ =================== ===================
global routing overflow          14,297              7,988
after the tree
setup WNS after the tree, ss     -0.723 ns           -1.127 ns
setup WNS at global route, ss    not kept            -3.017 ns (743
(placement of the tree, global                       endpoints)
routes' parasitics)
router, first iteration          133,632             107,830
router, sixth iteration          53,898              32,688
command's routing listing        26,001, of them     24,489, of them
                                 15,419 shorts       17,651 shorts
                                 (8,584 on met5)     (10,039 on met5)
                                                     and 6,726 spacing
DRC markers                      9,204 in 22 rules   6,098 in 19 rules
                                 (m5.2 4,860, m1.2   (m5.2 3,049, m1.2
                                 1,697)              1,245, m3.2 669)
LVS                              291 shorts, 2,078   221 shorts, 1,141
                                 wires at the SRAMs' wires at the SRAMs'
                                 inner met2          inner met2
antenna nets                     1,408               1,174
setup, func, ss / tt             -16.026 / -2.000 ns -3.820 ns (879
                                                     endpoints, TNS -739
                                                     ns) / passes
hold, func, ss / tt / ff         -1.880 / -1.167 /   -0.509 / -0.415 /
                                 -0.636 ns           -0.237 ns
shift, ss                        setup -0.511 ns,    setup -2.980 ns,
                                 recovery -0.773 ns  recovery -0.988 ns
port skew clk_core, ss / tt      1.020 / 0.509 ns    0.896 / 0.503 ns
clock slew, tt                   1,890 ps on 37 pins 670 ps on 75 pins
slew and capacitance pins, ss    5,579 and 104       5,572 and 93
clk_dec insertion (own check)    4.173 ns            4.025 ns
static drop VDD / VSS            0.66% / 0.56%       0.66% / 0.56%
power (workload, tt)             155.3 mW            153.3 mW
wire length (sign-off)           5.34 m              5.08 m
cell area                        678,651 um^2        668,040 um^2
================================ =================== ===================

Where the router fails
----------------------

The command's listing by 400 um square (x to the right, y up)::

            x    0    400    800   1200   1600   2000   2400
     y 1200      0      0      1     22   1563   2499    178
     y  800    106    376   1308   1187   3912   2684     54
     y  400   1887   2855     25    389   1610    788     17
     y    0   1533   1357     13     13     60     52      0

The east (x = 1,600 to 2,400 um, over and beside M1 and W1 and in the north
street beside the corridor) still holds 13,168 of them. The south-west,
over and beside V0, rose from about 3,700 to 7,632. There the global
router had sent nets east-west over V0 on met5, the only layer over a
macro, and the router could not fit them: 10,039 of the shorts are on
met5. The layout picture shows M1, W1 and V0 covered with met5 wires.

Global routing by 100 um square shows the same three places. Most of the
overflow is on met4 (4,768 of 7,988) and is vertical: nets that cross the
north street east of x = 1,600 um (1,290 cells in one row of squares), the
west end of the south street and the top of V0, and the strip east of W2.

Clock nets round the congestion
-------------------------------

The global router routes in two dimensions and assigns layers afterwards,
so the clock nets take the same detours as any other. On the final
database the detailed routes of clock nets are 242 mm long for 183 mm of
half-perimeter. The worst:

================================== ======= ========= ===================
net                                pins    half-     routed
                                           perimeter
================================== ======= ========= ===================
``clk_dec_port``                   3       838 um    3,703 um
clknet_4_15__leaf_clk_core_        17      1,236 um  4,293 um
port_regs
clknet_4_11__leaf_clk_core_        11      1,360 um  3,253 um
port_regs
================================== ======= ========= ===================

``clk_dec_port`` runs from the port buffer at the north edge (2,330,
1,531 um) to two tree buffers at (2,330, 1,281) and (2,402, 764), straight
down the corridor's west edge, but its global route goes west round M1 to
x = 1,490 um and back. That detour is most of the clk_dec insertion delay
that the own check measures (4.025 ns against 3.5). The worst hold path,
from the bin processor's ``power_shift[3]`` to ``scale_select[0]``, misses
by 0.509 ns at ss because the capture clock passes
``clknet_4_15__leaf_clk_core_port_regs`` (994 fF, 2.3 ns through the next
buffer). In run 16 the hold misses at the SRAM address pins came from the
same kind of net on the way to R's ``clk0`` (9.06 ns against 5.05 ns at
the address registers). The worst setup path, from the front end's
``request_index[0]`` into V0's port 1 request gate, is launched on the
port-register tree 1.9 ns after the gate's clock, through a chain of long
wire buffers.

The latest clk_core port register, engine 0's ``product_pass_re[16]``
(6.88 ns at ss against a mean of 5.99 ns), hangs below
``clknet_3_4_0_clk_core_port``, routed 2,311 um for 936 um between its
pins, and ``delaybuf_72_clk_core``, a delay buffer of the tree builder
that drives eight sinks spread over 1,504 um (595 fF, 1.27 ns at ss).

Clock nets from met2 instead of met3 did not change their shape (see the
trials below): the 2D route is decided before the layers. The clock
routes improve only where the overflow goes.

SRAM address and mask pins
--------------------------

The ``[[timing.macro_pin]]`` entry that held the address and mask pins to
the SDC's 1.0 ns has gone (commit ``1c503fc``): on run 16's extracted ss
parasitics the 149 pins behind the ``clkinv_16`` chains had 0.036 to
0.039 ns, and the other 27 are tied. On run 17 the command holds them to
the macro's 0.04 ns. One pin misses, W0's ``addr1[7]`` at 0.040020 ns at
ss, and every other pin meets it at ss, tt and ff. The miss is listed
with the electrical class.

Trials on trial g's tree database
---------------------------------

While run 17 routed, four ideas were tried on the tree database of trial
g, which is run 17's. Each ran global routing with 30 rounds at four
threads against trial g's 14,601.

========================================= ========== ===================================
trial                                     overflow   what it showed
========================================= ========== ===================================
g (reference)                             14,601     demand 735,328, setup at global
                                                     route -3.309 ns at ss
clock nets from met2 instead of met3      14,309     ``clk_dec_port`` kept its route,
                                                     2,946 um of guide for 825 um
                                                     between its pins
the router's ``-use_cugr`` mode           not        16 s, but 50,978 nets with
                                          comparable overflow and a wire overflow of
                                                     135,142 by its own count
timing repair after global routing, as    stopped    ``repair_design`` under incremental
the route stage runs it without overflow             global routing showed no progress
                                                     past its first line (64,998 nets)
                                                     in 45 minutes
i: east ends of the north and south rows  24,653     demand 803,111; setup after the
at 35% density in global placement                   tree -0.313 ns instead of -1.127 ns
========================================= ========== ===================================

Trial i was aimed at the box east of M1 (x = 2,275 um to the edge, north
of the street), where cells took 65.7% of the area (bin processor 15,492
um^2, engine 1 5,191 um^2, pass-through 3,916 um^2, unnamed logic
16,769 um^2). Holding it lower pushed those cells away from the pins
they serve, and the wire grew by 9%, as in run 16's trial e. None of the
four went into the flow.

More router passes
------------------

Run 17's global routes were given to the detailed router again, outside
the flow, with 20 passes on six threads. Its first six passes repeated the
flow's counts exactly, and the next two gave 30,907 and 29,586, about 4% a
pass. The run was stopped with the session after its eighth pass. More
passes alone will not clear a route that overflows by 7,988 cells.

Flow figures and sign-off figures
---------------------------------

The finish stage's own report, from OpenRCX on the same database, gave
+0.617 ns of setup at ss, and run 16's gave +1.196 ns against the
command's -16.026 ns. Its extraction of an unfinished route does not stand
for the sign-off figure, and these records quote the command's.

Own checks
----------

On the final database: scan shift through 17 chains (7,483 flops, 123
lockup latches), utilization (35.78% of the rows, 46.10% at freeze),
pass-through (two stages on all 133 bits) and four-state (no control output
unknown) pass, each with its self-test failing as it must. The clk_dec
insertion check fails at 4.025 ns.

Hand-off and ECO
----------------

``make handoff`` wrote all 13 views of ``pcc`` from run 17's final
database, the timing views now without the clock ports' driving cell
(commit ``5a208a1``), and ``make handoff-selftest`` rejected its bad SPEF.
The ECO stage laid the ADAPT[15:12] change onto run 17's routed database::

    cells added: 134 (4 registers)
    base cells moved: 0 of 207942 compared
    antenna diodes added: 49
    nets routed again: 131, and 1 untouched nets after DRT-1231 (net3019)
    detailed route: 3 runs to iteration 1, 1142 s, 661 s, 524 s

Its first router run stopped with DRT-1231 on a pin of an untouched net,
``u_front_end.step_held[2]``'s reset. The stage now destroys such a net's
wires and starts the router again (commit ``1352da6``). ``make
signoff-run-eco`` gave SIGNOFF OPEN for ``pcc_eco`` (23 passed, the base's
seven classes open, 85 cells added by the command's count and none moved),
``make signoff-own-eco`` passed scan shift (7,487 flops), pass-through and
four-state and failed the clk_dec insertion at 4.025 ns, and ``make
handoff-eco`` wrote all 13 views of ``pcc_eco``.

Not run
-------

Timing repair after global routing, antenna repair and a post-route ECO
round, which the flow runs only on a clean route. One ``make signoff`` in
one command: the parts ran by their own targets.
