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

The flow stops after detailed placement for now, so no GDS, LEF, Liberty,
SPEF or final netlist exists yet. The views will be written by the stages
after routing, one corner per session, so that the fast view keeps its own
clock-to-output delays. The README lists what is met and what is still
open, with the run that gave each figure.
