Integration notes
=================

These notes are for chip integration. The ports, packets and reset rules
are in the interface specification (doc/interface.rst).

Neighbours
----------

- The memory controller restarts the reference after every core reset at
  the sample that its coarse delay pairs with the first received sample, and
  must follow ``ref_ready`` exactly. It may pause the reference (a pause that
  makes a window late is reported in the status), but must not skip samples.
- The demodulator and the LDPC decoder share ``rst_dec_n`` with the block
  and keep ``pt_in_valid`` and ``pt_credit_in`` low until two ``clk_dec``
  cycles after its release. Words and credits in flight at a decoder reset
  are lost.
- ``scan_en`` and ``test_mode`` are held low in functional operation. After
  scan test the core must be reset, because shift writes the SRAMs at random.

Clocks
------

``clk_core`` (82 MHz) and ``clk_dec`` (96 MHz) are asynchronous; no path
joins them inside the block. The ``clk_dec`` insertion delay inside the block
stays under 3.5 ns, which the decoder's budgets assume. Port budgets count
from the mean clock arrival at the port registers.

Pins
----

The received, reference, core clock and reset, scan and test pins are on the
west edge, the cleaned output on the east edge, and the pass-through bus,
``clk_dec``, ``rst_dec_n`` and the decoder-clock scan chain on the north and
south edges over the east strip. The pin order is the one written by the
floorplan script (``flow/floorplan.tcl``) and kept in the hand-off LEF.

Hand-off views
--------------

``make handoff`` writes the views of one revision from its routed database
into ``build/handoff/<revision>/``. The revision (``HANDOFF_REVISION``,
``pcc`` by default), the database (``HANDOFF_DB``, the flow's ``final.odb``)
and the layout (``HANDOFF_GDS``, the flow's ``final.gds``) are make
variables, so the ECO revision is written by the same rules. The OpenROAD
scripts are ``flow/handoff.tcl`` and ``flow/handoff_timing.tcl``.

=========================== ==================================================
File                        Contents
=========================== ==================================================
``pcc.gds``                 Layout, a copy of the flow's GDS
``pcc.lef``                 Abstract with the pins, and obstructions over the
                            whole block on every layer it uses (wells, li1 and
                            met1 to met5)
``pcc.v``                   Netlist without supply pins
``pcc.pg.v``                Netlist with ``VDD`` and ``VSS``
``pcc_<corner>.lib``        Timing model of the functional mode
``pcc_<corner>.spef``       Extracted parasitics (OpenRCX)
``pcc_func.sdc``            Functional constraints as written by OpenSTA
``pcc_shift.sdc``           Scan shift constraints as written by OpenSTA
``pcc.pins.csv``            Every pin with its direction, edge, layer and
                            centre in um, along the west, north, east and
                            south edges in turn (``VDD`` and ``VSS`` have a pin
                            at each end of every met5 strap)
=========================== ==================================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

- Each corner is written in an OpenROAD session of its own, with only that
  corner's Liberty loaded. With several corners in one session the fast model
  takes its clock-to-output delays from the slow corner, which would hide
  hold misses at the top level. On the placed database the ``out_valid``
  clock-to-output delay at the smallest load was 0.94 ns in a fast model
  written beside the slow corner, and 0.34 ns in the fast model written
  alone (0.93 ns at ss).
- The SRAM has only its typical view (TT, 1.8 V, 25 C), which serves every
  corner, so the SRAM paths in the ss and ff models are estimates.
- The OpenRCX rules installed for sky130hd hold a single nominal model. All
  three SPEF files are therefore extracted with the same nominal RC, and
  there is no max RC at ss or min RC at ff.
- The SDC of each mode is written from the ss session. Its port delays
  refer to the register clock pin nearest the mean clock arrival
  (``-reference_pin``). That pin exists only in the netlist, so the SDC
  serves the netlist with its SPEF and not the Liberty models.
- The supply pins appear in the Liberty models as plain input pins without
  ``pg_pin`` groups, as ``write_timing_model`` writes them.

The rules have so far been run on the placed database only, with
``HANDOFF_PARASITICS=placement`` (wire estimates instead of extraction), to
try everything but extraction and the GDS copy. On a database without
routing, extraction stops with an error.
