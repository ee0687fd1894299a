Run 05: the rest of the long paths, and the synthesis delay target
==================================================================

After run 04 the remaining long paths were re-pipelined in the RTL: an
eight-stage power update with each 44-bit addition split at bit 22, the
bin processor's products started straight from the capture registers, the
weight update's range checks done on bits, the pacing slack updated by an
18-bit addition and a choice of upper part, the NCO's next phase added ahead
in two halves, and carry-select final adders in the butterfly, rotator and
subtractor. The bench passes bit for bit (11 of 11, block_cycles 8,997), and
the new power and weight updates gave outputs equal to the previous modules
over 400,000 random cycles each.

Only synthesis and an ideal-clock timing without wires were run (the
method of run 03). Placement was not rerun on this RTL.

===================================== =========== ===========
figure                                run 03      run 05
===================================== =========== ===========
worst clk_core data slack, 12,200 ps  -2.35 ns    -0.89 ns
endpoints below +1.0 ns               about 370   55
cells after synthesis                 55,640      55,047
===================================== =========== ===========

The worst endpoint is now ``u_front_end.slack``. ABC takes its delay target
(or its slowest mapped path, if later) as the required time of every path
and downsizes the rest to it. The same RTL synthesized with a 9,000 ps
target gave +0.69 ns and with 8,500 ps +1.04 ns, at the same cell count,
so the next run will lower ``SYNTH_PERIOD_PS`` in ``flow/flow.mk`` and place
again.

The outline grew to a die of 2,477.6 x 1,553.1 um (utilization 46.1%), and
the supply source list in ``signoff/pcc.toml`` was copied again from
``flow/pdn.tcl``'s output. Mutants, full draw: 25 of 30 caught.
