Run 25: met1's routing adjustment and the port registers' clocks
=================================================================

Run 24 left 2,097 cells of global-routing overflow after the first route
and 2,373 after the second, and the command listed 17,855 routing
violations. This record reads where the overflow stands, tries a change of
met1's adjustment on run 24's own tree database, and runs the flow with it
from the tree stage (run 25). The run was not carried to sign-off; the
handed-off base stays run 24's.

Where the overflow stands
-------------------------

The congestion report of run 24's first route (``route_congestion.rpt``)
was binned by 50 um squares and by capacity. Of the 2,097 cells, 1,578 are
on met4, and 1,443 of the listed squares have a capacity of 0: they lie
over a macro, where met1 to met4 are closed. In the west end they form two
bands at W0's south edge (y = 586 to 704 um, falling from 65 to 5 per row
with the distance from the edge) and at V0's north edge (y = 303 to 469 um,
rising towards the edge), along the whole width of the south street
(x = 50 to 700 um). Its own squares overflow little (horizontal overflow
of 4 to 30 a row at x = 50 to 100 and 600 to 750 um).

The nets behind them run along the street: ``u_sram_w0.p0_write_data[29]``
from ``_66959_`` at (974, 682) to ``u_sram_w0.p0_data_pin[29]`` at
(385, 576), W0's port-0 address repeaters from (753, 756) to (333, 571)
and on to the west band at x = 34, and the V0 port-1 capture and select
nets at y = 476 to 484. 350 nets cross the cut x = 400 um between
y = 440 and 720 um; 259 of them have all their pins within x = 0 to
750 um, and the named ones belong to the front end, the parser, W0's
port-0 data registers and V0's port-1 reads. Cell density in the street
there is 37.7% (placement, run 24's tree database), under the 50% that the
street's partial blockages allow. The street's horizontal tracks run
short, and the router sends its nets over W0 and V0 on met5, paying with
vertical stubs over the macro, where no track exists.

Of the horizontal resources, met1 is held back by 0.45 for pin access (the
platform's own figure is 0.2 on every layer); the global router's table
gives met1 232,031 of its 453,350 tracks after that and the rails, less
than met3's 288,022.

Trial: met1's adjustment on run 24's tree database
--------------------------------------------------

The route stage's script was run on run 24's ``cts.odb`` with only the
adjustments changed, 100 rounds each, four threads (two runs side by
side)::

    adjustments met1..met5       overflow   met4 / met5   wire
    0.45 0.20 0.10 0.10 0 (run 24) 2,097    1,578 / 126   6.83 m
    0.30 0.20 0.10 0.10 0           939       724 / 66    6.42 m
    0.20 0.20 0.10 0.10 0         1,114       801 / 79    6.12 m

With met1 at 0.20 the router kept 33% less wire on met5 (34,558 against
56,634 units of usage) and 10% less wire in all. Setup at ss by the
global routes' estimate: TNS -364 ns against -660 ns.

The detailed router was then run on the first route of each (0.45 and
0.20) to iteration 2, five threads each, side by side::

    iteration                 0         1         2
    met1 0.45 (run 24)     83,391    56,070    54,485
    met1 0.20              106,103   85,694    81,868

At iteration 1 the router listed 55,335 met1 shorts with met1 at 0.20,
against 27,917, and 12,205 met1 spacing markers against 7,613, while met5
shorts fell from 2,721 to 896 and met3 and met4 shorts by about a third.
The global router's met1 tracks are the ones that the detailed router
needs for pin access in the dense squares; given to the global routes they
move the violations from met5 to met1.

Port registers' clocks
----------------------

The port budgets count from the mean clock arrival of all registers
(``at_mean_arrival``), and the command holds the registers on port paths
within 0.5 ns of it. In run 24, ``fe_w2_write_data[6]`` arrived 0.943 ns
before the mean at ss (31 of 135 port registers beyond 0.5 ns), and the
worst setup path, the input ``ref_valid`` to ``ref_ready``, lost 1.02 ns to
the same offset. The tree stage (``flow/cts.tcl``, section PORT REGISTERS)
now finds the registers on port paths (reached from a data input or
reaching a data output through gates; clocks, resets and the test controls
left out), and gives those of a leaf that arrive more than 0.25 ns before
the mean at the slow corner a clock buffer of their own, fed like the leaf,
with ``clkdlybuf4s25_1`` cells ahead of it until they are within 0.1 ns of
the mean. On run 24's detail database (placement parasitics) it found the
same 135 port registers as the command, a mean of 5.511 ns over 7,215
clk_core registers, and 17 registers in 12 leaves to move, 0.26 to
0.69 ns early; 14 delay cells went in. The tree stage's timing after its
repair was the same as run 24's (setup at ss -1.127 ns, TNS -10.6 ns
against -10.4 ns; hold +0.050 ns).

The offset in sign-off is larger than the tree stage sees: there the mean
is 5.832 ns and the earliest port register 4.888 ns, where the placement
estimate puts most port registers within 0.25 ns. The clock nets that
the routers lengthen are the gated branches', so the mean moves later
after routing. Since run 25 was not carried to sign-off, what the change
does there was not measured.

Run 25
------

Run 25 ran the flow of commit ``e612041`` (met1 at 0.20 and the port
registers' clocks) in a folder of its own, from the tree stage, on run
24's detail database. The stamps of synth to detail were rewritten with
the hashes that make computes for the changed settings, since only the
routing stages read ``route_adjustments`` (``grep`` over ``flow/``: route,
route_repair, reroute, route_eco and the ECO layout).

===================================== =================== ===================
figure                                run 24              run 25
===================================== =================== ===================
tree stage                            475 s               746 s
first global route                    2,097 overflow,     1,126 overflow,
                                      6.83 m, 2,000 s     6.13 m, 1,165 s
setup at ss after route repair        -1.280 ns, TNS      -1.139 ns, TNS
(global-route parasitics)             -17.0 ns            -8.9 ns
second global route                   2,373 overflow,     407 overflow,
                                      6.86 m              6.31 m
detailed route, iterations 0 to 5     82,376 56,840       106,376 86,949
                                      53,251 28,962       84,252 41,211
                                      19,863 16,324       26,661 20,748
antenna nets after detailed routing   1,198               1,154
detailed route time (14 threads)      3,466 s             6,813 s, with an
                                                          ECO layout and a
                                                          sign-off run beside
                                                          it
===================================== =================== ===================

The router's last table, by layer (shorts and metal spacing)::

                    met1          met2         met3        met4        met5
    run 24   short  4,734         2,404        1,761         981       2,515
             spac.  2,007           686          301         257         636
    run 25   short  10,427        3,663          701         494         292
             spac.  3,405         1,239          283         116          56

The second global route of run 25 overflowed by 407 cells, a sixth of
run 24's, and its detailed routes have a ninth of run 24's violations on
met5 and about half on met3 and met4. They have twice the met1 shorts, and
the total is 27% higher. The two trials of the detailed router above had
shown the same shift from the second pass on.

.. image:: pcc_congestion_run25.png

Run 25's placement (the same as run 24's) with the 343 squares that its
second global route left overflowing marked (``make flow-picture`` with
``PICTURE_CONGESTION`` on ``reroute_congestion.rpt``). That target
re-ran synth to detail in run 25's folder once the settings were taken
back; the stages repeat run 24's databases, since none of them reads the
routing adjustments.

Decision
--------

Run 25 was stopped after detailed routing, before the route ECO stage, and
commit ``9764830`` takes both changes out of the flow again: the routing
change because the detailed router counts more violations with it, and the
port registers' clock buffers because they were not carried to sign-off,
so that the flow stays the one that made run 24's handed-off figures.

What follows from it:

- The overflow over the macros is a shortage of horizontal tracks in the
  streets, and the global router finds the tracks on met1 that the
  detailed router then needs for pin access. An adjustment between the two
  (the trial at 0.30 overflowed by 939) may keep most of the met5 gain for
  fewer met1 shorts; it was not run through the detailed router.
- The port-register offset that fails the command's clocks check appears
  after routing. A fix at the tree stage sees only part of it; the route
  ECO stage, on sign-off's parasitics, is where it can be measured.
