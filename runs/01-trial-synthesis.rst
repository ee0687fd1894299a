Run 01: trial synthesis and the engine count
============================================

The first synthesis of the whole RTL, with the flow's own Yosys script
(``flow/synth.tcl``, flat, Booth multipliers, Kogge-Stone carry chains, ABC
mapped to ss 1.60 V 100 C), gave these figures:

========================= ============ ==============================
figure                    ENGINES = 2  source
========================= ============ ==============================
cells, SRAMs included     53,909       ``build/flow/synth_stat.txt``
of which flip-flops       6,839        dfrtp, dfstp, dfxtp, edfxtp
of which clock gates      118          sdlclkp
cell area, SRAMs excluded 430,368 um2  ``floorplan.rpt``
========================= ============ ==============================

A hierarchical synthesis of the same RTL split the cells as follows: each
transform engine about 12,100 (13,100 after its adders were rewritten as
carry-select adders), the bin processor 13,300, the front end with the
Doppler rotator 8,700, and the rest (parser, subtractor, framer, scheduler,
pass-through, wrappers and port muxes) about 4,900.

Engine count
------------

The requirements estimate 38,000 cells. With ``ENGINES = 1`` the design
would be about 40,800 cells, nearer that estimate. A smoke simulation of
the whole design with one engine (a scratch copy of the package) gave a busy
time of 12,383 cycles a block, about 1.7 Msample/s. The locked goal
``bench_block_cycles`` is at most 10,000, so one engine cannot meet it, and
we keep ``ENGINES = 2`` (busy time 8,997 cycles in the bench's workload
run). The cell count stays within the locked ``cells = 76000`` and its 1.5
factor for the synthesized netlist. The requirements state that the size is
an estimate until trial synthesis; this run replaces it with 53,900 cells.

Notes
-----

Unit engineers found that ABC rebuilt some 20- to 34-bit adders as ripple
chains that miss 12.2 ns by 1 to 4 ns in unit synthesis; the butterfly's
adders were rewritten as carry-select adders. The effect on the placed
design is in run 02.
