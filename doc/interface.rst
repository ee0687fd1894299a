Interface specification
=======================

This note gives what is seen at the ports and in the registers of ``pcc``,
fully enough to verify the block from its pins. The arithmetic behind the
output values is in the specification (doc/specification.rst).

Ports
-----

===================== ===== ===== ========== ===== ==========================================
port                  dir   width clock      edge  notes
===================== ===== ===== ========== ===== ==========================================
``clk_core``          in    1                west  82 MHz
``rst_core_n``        in    1                west  active low, asynchronous assertion
``rx_data``           in    32    clk_core   west  {I, Q}, 16-bit two's complement
``rx_valid``          in    1     clk_core   west  no backpressure
``ref_data``          in    32    clk_core   west  {I, Q}, or a configuration word
``ref_tag``           in    1     clk_core   west  1 marks a configuration word
``ref_valid``         in    1     clk_core   west
``ref_ready``         out   1     clk_core   west
``out_data``          out   32    clk_core   east  {I, Q} of the error, or a status word
``out_tag``           out   1     clk_core   east  1 marks a status word
``out_valid``         out   1     clk_core   east  no backpressure
``clk_dec``           in    1                north 96 MHz, asynchronous to clk_core
``rst_dec_n``         in    1                north active low, asynchronous assertion
``pt_in_data``        in    128   clk_dec    north soft decisions from the demodulator
``pt_in_valid``       in    1     clk_dec    north
``pt_out_data``       out   128   clk_dec    south to the LDPC decoder
``pt_out_valid``      out   1     clk_dec    south
``pt_credit_in``      in    4     clk_dec    south credit return from the decoder
``pt_credit_out``     out   4     clk_dec    north credit return to the demodulator
``scan_in_core``      in    16    clk_core   west  scan chains 0 to 15
``scan_out_core``     out   16    clk_core   west
``scan_in_dec``       in    1     clk_dec    north scan chain 16
``scan_out_dec``      out   1     clk_dec    north
``scan_en``           in    1     both       west  shift enable, 0 for capture
``test_mode``         in    1     static     west  1 in scan test, bypasses reset synchronizers
===================== ===== ===== ========== ===== ==========================================

A transfer on ``rx``, ``ref`` or ``out`` takes place in a cycle of
``clk_core`` whose rising edge sees valid (and, for ``ref``, ready) high.
In functional mode ``scan_en`` and ``test_mode`` are held low.

Received samples
----------------

Each ``rx`` transfer is one received sample. Samples are counted from 0 by
``rx_count`` from the first one taken after reset, and block ``k`` is samples
``256k`` to ``256k+255``. The cycle that takes sample ``256k+255`` is the block
boundary ``t(k)``. There is no backpressure: the block takes every sample
offered after the reset sweep. A sample offered during reset or the sweep is
ignored.

Reference stream
----------------

Each ``ref`` transfer with ``ref_tag`` low is one reference sample, counted
from 0 by ``ref_count``. Reference sample ``j`` pairs with received sample
``j + D``. The block paces the stream:

    ``ref_ready`` is high in a cycle when the sweep has ended and
    ``ref_count < rx_count - D + 448``, both counts as they stand at the
    start of the cycle, in 32-bit modular arithmetic.

A DELAY applied at ``t(k)`` enters this rule in cycle ``t(k) + 5``; until then
the previous D holds. The parser sees the boundary a cycle late and the
rule's adder is registered twice to keep it off the ``ref_ready`` path. At
most four extra reference samples can be taken in those cycles, which the
1,024 words of V absorb.

The reference may therefore lead its paired received sample by up to 448
samples, enough for the window of block ``k+1`` (which ends at reference
sample ``256k + 639 - D``) to be complete at ``t(k)``. A window whose last
sample is taken more than 266 cycles after ``t(k)`` (at the output latency of
12 cycles) makes the window FFT wait for it, and the status reports a late
reference. Results are then exact, as
long as the forward chain still ends before the next boundary; otherwise the
status reports an overrun. No reference sample is skipped or repeated when D
changes: the window simply moves. D may change by at most 256 at one
boundary.

A sample with tag high is a configuration word. It does not count as a
sample, and ``ref_ready`` stays high after it, so a packet's words pass in
consecutive cycles. Idle cycles (``ref_valid`` low) between a packet's words
are allowed.

Output stream
-------------

For each block ``k`` the block sends 256 error samples ``e(k)`` (tag low),
in order, in consecutive cycles, then, from the next cycle, a status packet
of four words (tag high), in consecutive cycles. The first error sample
leaves within 3,500 cycles of ``t(k)`` (it is designed for about 10). The
output of block ``k+1`` never starts before the last status word of block
``k`` has left. ``out_data`` and ``out_tag`` are only meaningful with
``out_valid``. Blocks closer than 269 cycles apart (all of them overruns)
can lose whole frames, samples and status together. A frame is never cut or
reordered, and the block number in status word 0 shows the gap.

Status packet
-------------

==== ========== =================================================================
word bits       content
==== ========== =================================================================
0    [31:24]    ``8'h5A``
0    [23:16]    ``8'h03``, the number of words that follow
0    [15:0]     block number ``k`` modulo 2**16
1    [31:24]    ``eR`` (exponent of the X' used by pass B of block ``k``), signed
1    [23:16]    ``ey`` (exponent of ``y(k)``), signed
1    [15:8]     ``eE`` of the last error FFT, signed
1    [7:0]      ``eGc`` of the last constraint FFT, signed
2    [31:24]    flags: bit 0 overrun, bit 1 late reference, bit 2 dropped packet,
                bit 3 frozen, bits 7:4 zero
2    [23:16]    zero
2    [15:0]     busy cycles of the previous block's chains
3    [31:28]    zero
3    [27:16]    ADAPT[11:0] as applied at ``t(k)``
3    [15:0]     DELAY as applied at ``t(k)``
==== ========== =================================================================

The exponents are those in force at ``t(k)``. The flags of block ``k``
report the period from ``t(k-1)`` to ``t(k)``: an overrun means a chain
was stopped at ``t(k)``; a late reference means the window FFT started in that
period had to wait; a dropped packet means a configuration packet was dropped
in cycles ``t(k-1)`` to ``t(k)-1``, so a drop before ``t(0)`` is not
reported; frozen means FREEZE as applied at ``t(k-1)``, which ruled pass C in
that period. Busy cycles count
from ``t(k-1)`` to the end of the later chain of that period, saturated at
65,535; after an overrun it reads 65,535. Block 0 reports zero flags and busy
cycles.

Configuration packets
---------------------

A packet is a header word followed by ``N`` write words, all with tag high:

======== ========== ==============================================
word     bits       content
======== ========== ==============================================
header   [31:24]    ``8'hC3``
header   [23:20]    zero
header   [19:16]    ``N``, 1 to 4
header   [15:0]     zero
write    [31:20]    zero
write    [19:16]    register address
write    [15:0]     value
======== ========== ==============================================

A packet is dropped, and flagged in the status of the block whose period
holds the drop (Status packet), if its header is wrong, if a write word has
any of bits 31:20 set, if a reference sample (tag low) arrives before its
last word, if a
write names an unknown address or a value that the register table refuses,
or if the staging buffer cannot hold its writes. Words of a dropped packet
change nothing. After a dropped packet the next tagged word is taken as a
header.

A complete packet's writes go into a staging buffer of four entries. At
each block boundary ``t(k)`` every staged write is applied, in arrival
order (a later write to the same register wins), and the buffer empties. A
packet whose last word is taken in the cycle ``t(k)`` itself, or later,
applies at ``t(k+1)``. Room is counted in the buffer that the packet joins,
so a packet whose last word is taken at ``t(k)`` or later does not count the
writes applied at ``t(k)``. The applied values rule all processing that starts
after ``t(k)``: the subtractor's read-out of block ``k``, the window FFT and
pass A of block ``k+1``, and passes B and C of block ``k``.

Registers
---------

======== ========= ============ ======= ===================================================
address  register  bits         reset   meaning
======== ========= ============ ======= ===================================================
0        ADAPT     [3:0]        4       STEP: step size ``2**-STEP``; 0 is refused
0        ADAPT     [7:4]        4       SMOOTH: power smoothing ``2**-SMOOTH``; above 8 refused
0        ADAPT     [8]          0       FREEZE: weights are not updated
0        ADAPT     [11:9]       0       LEAK: 0 none, else leak ``2**-(10+LEAK)`` a block
0        ADAPT     [15:12]      0       reserved in ``pcc``: ignored; THRESHOLD in ``pcc_eco``
1        DOPPLER   [15:0]       0       Doppler rate, low half, phase turns ``2**-32`` a sample
2        DOPPLER   [31:16]      0       Doppler rate, high half, signed
3        DELAY     [15:0]       0       residual delay D in samples, signed
4        FRAC      [7:0]        0       fractional delay in 1/256 sample, signed
4        FRAC      [15:8]       0       reserved: ignored
======== ========= ============ ======= ===================================================

There is no register read. The status packet carries ADAPT[11:0] and DELAY.

Threshold field (revision pcc_eco)
----------------------------------

Revision ``pcc_eco`` gives ADAPT[15:12] a meaning. Everything else at the
ports is as in ``pcc``.

======== ========= ============ ======= ===================================================
address  register  bits         reset   meaning
======== ========= ============ ======= ===================================================
0        ADAPT     [15:12]      0       THRESHOLD: no weight update in a bin whose P has
                                        its leading one below bit THRESHOLD; 0 never skips
======== ========= ============ ======= ===================================================

The exact rule is in the specification (weight-update threshold).

- No value is refused, so the field never makes a packet drop, as in ``pcc``,
  where the bits are accepted and ignored.
- THRESHOLD is applied at a block boundary together with the other ADAPT
  fields, by the packet rules above. A value applied at ``t(k)`` rules pass C
  of block ``k``, and the output of block ``k+2`` is the first that can show it.
- A write to ADAPT sets all its fields, so a packet that only means to change
  STEP also sets THRESHOLD, to zero if its bits 15:12 are zero.
- Status word 3 keeps bits [31:28] zero in both revisions. THRESHOLD is
  therefore not visible at any port, and shows only through the weights in
  the output.
- After a core reset THRESHOLD is zero, and ``pcc_eco`` behaves as ``pcc``
  until a packet sets it.

Order where requests meet
-------------------------

- A configuration packet against a block boundary: the packet applies at
  the first boundary strictly after the cycle of its last word (above).
- Two packets in one block: all their writes apply at the same boundary,
  in arrival order.
- A received sample during the reset sweep: ignored, and not counted.
- A reference word during reset or the sweep: not taken, because
  ``ref_ready`` is low.
- A status packet against output samples: the status packet of block ``k``
  follows the last error sample of block ``k``, and the next block's samples
  wait for it.
- An SRAM port wanted by two users: the schedule never gives one port to two
  users in the same cycle; the user order on each port is in the
  specification's schedule.
- A received sample at the same cycle as a configuration word: independent.
- ``rx`` faster than one block per busy time: the chains are stopped at the
  next boundary and the overrun flag is set (above).

Reset
-----

``rst_core_n`` and ``rst_dec_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own clock domains. Each must be
held low for at least 4 cycles of its own clock. ``test_mode`` bypasses the
synchronizers.

Core reset
  Clears every control register, the configuration registers to their reset
  values, the counters, the staging buffer and the output. After release a
  sweep of 512 cycles clears all eight SRAMs (and presets P to full scale,
  ``16'hFFFF``). ``ref_ready`` stays low and no received sample is taken until
  the sweep has ended; the first cycle with ``ref_ready`` high is also the
  first in which a received sample is taken. ``ref_ready`` rises at the 516th
  rising edge of ``clk_core`` that sees ``rst_core_n`` high. Both streams then
  start together: the memory controller restarts the reference at the sample
  that its coarse delay pairs with the first received sample. The core reset
  leaves the pass-through alone.

Decoder reset
  Clears the valid and credit stages of the pass-through, not its data
  stages. Words and credits in flight are lost, so ``rst_dec_n`` must be
  shared with the demodulator and the decoder, which keep valid and credits
  low until two ``clk_dec`` cycles after its release. While it is asserted,
  and in the two cycles after its release, ``pt_in_valid`` and
  ``pt_credit_in`` are ignored. The decoder reset leaves the canceller alone.

Pass-through
------------

``pt_in_data`` and ``pt_in_valid`` reach ``pt_out_data`` and ``pt_out_valid``
exactly two ``clk_dec`` cycles later, and ``pt_credit_in`` reaches
``pt_credit_out`` two cycles later. The data stages load only with valid, so
``pt_out_data`` holds its last word between transfers.
