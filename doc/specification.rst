Paired-carrier canceller specification
=======================================

The canceller ``pcc`` removes our own carrier, returned by the satellite, from
the received composite ahead of the demodulator. It is a frequency-domain
adaptive filter of the overlap-save kind, with 512-point transforms, 256 new
samples per block, a constrained gradient and per-bin power normalization. It
is one flat sky130hd block with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, clocked by ``clk_core`` at 82 MHz. A separate 96 MHz clock,
``clk_dec``, runs a pass-through bus that only crosses the block's outline.

The ports, registers, packets and reset behaviour are in the interface
specification (doc/interface.rst). This document fixes the arithmetic, the
schedule, the memories, the floorplan and the budgets. The reference model in
``model/`` follows it bit for bit.

Notation
--------

We write a complex number as ``(re, im)``, each part a two's-complement
integer. A 32-bit word holds ``{re[15:0], im[15:0]}``, real part in the upper
half. Every shift right is arithmetic.

- ``rnd(v, n)`` is ``(v + 2**(n-1)) >> n`` for ``n > 0`` and ``v`` for
  ``n = 0``. It rounds half up.
- ``sat16(v)`` clamps to -32768..32767, ``sat24(v)`` to -2**23..2**23-1.
- ``align(v, a)`` is ``v << a`` for ``a >= 0`` and ``rnd(v, -a)`` for ``a < 0``.
- ``peakbits(v)`` is the number of bits of ``v ^ (v >> 15)`` for a 16-bit
  ``v``, from 0 to 15. A set of values with ``peakbits`` at most ``n`` lies in
  -2**n..2**n.
- ``round(x)`` for a real ``x`` is ``floor(x + 0.5)``.

Arrays carry block floating point. A 512-word array holds 16-bit parts and
one block exponent ``e``, so that a word stands for ``int * 2**e``.

Data flow
---------

Block ``k`` is received samples ``256k`` to ``256k+255``, counted from the
first sample taken after reset. It ends at ``t(k)``, the cycle in which sample
``256k+255`` is taken. Two chains then run side by side until ``t(k+1)``:

Forward chain (engine 0, array W0)
  1. The subtractor reads ``y(k)`` from W0[256..511] and ``d(k)`` from W2,
     puts ``e(k) = d(k) - y(k)`` on the output and into W1[256..511].
  2. The window FFT of block ``k+1`` reads the reference window from V0/V1,
     rotates it (Doppler) and transforms it into W0 (X).
  3. Pass A of block ``k+1`` (after pass B of block ``k``) writes
     ``X' = X * ramp`` to R, smooths the bin power P and writes
     ``Y = W * X'`` to W0.
  4. The inverse FFT of Y leaves ``y(k+1)`` in W0.

Gradient chain (engine 1, array W1)
  1. The error FFT of ``[0 (256 samples), e(k)]`` gives E in W1.
  2. Pass B writes ``G = E * conj(X') / P`` to W1.
  3. The inverse FFT of G, then the FFT of its first 256 samples (the
     gradient constraint), leave ``Gc`` in W1.
  4. Pass C adds the scaled ``Gc`` to the weights W, unless frozen.

The bin processor serves B(k), then A(k+1), then C(k), one pass at a time.
Weights updated by C(k) are first used by A(k+2), so the update from block
``k``'s error serves block ``k+2``.

Transform engine
----------------

Each engine has one radix-2 butterfly unit and works in place in one SRAM.
The forward transform is decimation in frequency (natural order in,
bit-reversed order out). The inverse transform is decimation in time
(bit-reversed in, natural out). Time-domain arrays are therefore in natural
order and spectra in bit-reversed order: address ``a`` of a spectrum holds
bin ``bitrev9(a)``.

Twiddles
  ``c[j] = round(16384 cos(2 pi j / 512))`` and
  ``s[j] = round(16384 sin(2 pi j / 512))`` for ``j`` in 0..255. The forward
  twiddle ``W^j`` is ``(c[j], -s[j])``, the inverse one ``(c[j], s[j])``.
  ``cmul(x, w) = (rnd(xr wr - xi wi, 14), rnd(xr wi + xi wr, 14))``.
  ``W^0 = (16384, 0)`` is exact.

Stages
  Nine radix-2 stages. Forward stage ``t`` (0..8) has span ``L = 512 >> t``
  and half ``h = L/2``. Each index ``i`` with ``i mod L < h`` pairs ``a = x[i]``
  with ``b = x[i+h]`` and twiddle exponent ``j = (i mod L) << t``:
  ``x[i] = a + b``, ``x[i+h] = cmul(a - b, W^j)``.
  Inverse stage ``t`` (0..8) has span ``L = 2 << t``, half ``h = L/2`` and
  ``j = (i mod L) * (512 / L)``: ``u = cmul(b, W^j)``, ``x[i] = a + u``,
  ``x[i+h] = a - u``.

Passes
  Pass ``p`` (0..2) runs stages ``3p``, ``3p+1`` and ``3p+2``. It reads a group
  of eight words, takes it through its three stages and writes it back. The
  groups of a forward pass are ``{b + 64m}`` (pass 0), ``{64a + b + 8m}``
  (pass 1) and ``{8c + m}`` (pass 2) for ``m`` in 0..7. An inverse pass uses
  the same groups in the opposite order: ``{8c + m}`` first, ``{b + 64m}``
  last. Inside a pass the arithmetic is exact but for the ``rnd`` of each
  ``cmul``; values need 21 bits. The pass then writes
  ``sat16(rnd(v, s))`` for each part, where ``s`` is the pass shift.

Block floating point
  The pass shift is ``s = max(0, n - 11)``, where ``n`` is the peak of the
  pass's input, as ``peakbits`` over every part that the input holds. Three
  stages grow a part by at most ``8 sqrt(2)`` (11.32), so
  ``11.32 * 2**11 = 23183`` fits, and the saturation never acts. The peak of
  a pass's input is tracked by whoever wrote it:

  =========================== =================================================
  input of                    peak ``n``
  =========================== =================================================
  window FFT, pass 0          15, fixed (the window is rotated as it is read)
  error FFT, pass 0           ``peakbits`` over the 256 values of ``e(k)``
  inverse FFT of Y, pass 0    over the Y values written by pass A
  inverse FFT of G, pass 0    over the G values written by pass B
  constraint FFT, pass 0      over all 512 outputs of the gradient inverse FFT
  passes 1 and 2              over all 512 outputs of the previous pass
  =========================== =================================================

  A transform's output exponent is ``e_in + s0 + s1 + s2`` (forward) or
  ``e_in + s0 + s1 + s2 - 9`` (inverse, which includes the 1/512).

Zeros by address
  The error FFT reads zero for addresses 0..255 and the constraint FFT for
  addresses 256..511, in their first pass. Those words are not read from the
  SRAM. The input peak still comes from the table above, so for the
  constraint FFT it covers all 512 outputs of the gradient inverse FFT.

Timing
  A pass is 64 groups of 12 butterflies. Two groups are in flight,
  alternating stages, so the unit issues one butterfly a cycle and a pass
  takes 768 cycles plus its pipeline drain. A transform takes about 2,400
  cycles.

Doppler rotator
---------------

The window for block ``j`` is reference samples ``w0(j) .. w0(j)+511`` with
``w0(j) = 256j - D - 128``, where ``D`` is the residual delay in force for
block ``j`` (interface specification, DELAY). A reference sample with an index
below zero reads as zero. The echo of reference sample ``n - D`` then falls on
tap 128 of the 256 weight taps, with room on both sides for the
fractional-delay interpolation.

The phase of window sample ``i`` (0..511) is ``phi = phi0(j) + i * r(j)``
modulo 2**32, where ``r(j)`` is the Doppler rate (DOPPLER) in force when the
window FFT of block ``j`` starts. The first window computed after reset is
``j = 1`` with ``phi0(1) = 0``, and ``phi0(j+1) = phi0(j) + 256 r(j)``. The
phase thus follows received time, and a rate change applies to whole windows
from the next block on, whatever the reference's timing.

Rotation uses a quarter-wave table ``T[r] = round(32767 sin(2 pi r / 1024))``
for ``r`` in 0..255 and ``C(r) = 32767`` for ``r = 0``, else ``T[256 - r]``.
With ``p = phi[31:22]``, quadrant ``q = p[9:8]`` and ``r = p[7:0]``:

== ============= =============
q  sine ``sn``   cosine ``cs``
== ============= =============
0  ``T[r]``      ``C(r)``
1  ``C(r)``      ``-T[r]``
2  ``-T[r]``     ``-C(r)``
3  ``-C(r)``     ``T[r]``
== ============= =============

The rotated sample is ``(sat16(rnd(xr cs - xi sn, 15)),
sat16(rnd(xr sn + xi cs, 15)))``. A full-scale sample at a quarter turn can
reach 46,340, so the saturation is needed.

Bin processor
-------------

Pass A, block ``k+1``, each bin (two cycles a bin)
  Phase ramp for fractional delay ``f = FRAC / 256`` sample. With the signed
  bin ``ks = k`` for ``k < 256`` and ``k - 512`` otherwise, the ramp phase is
  ``p = ((-ks * FRAC) mod 2**17) >> 7`` on the same 1,024-point table, and
  ``X' = rotate(X, p)`` as above. X' goes to R at the same address as X, and
  R's exponent ``eR`` is set to the window's exponent ``eX``.

  Power. ``pw = X'r**2 + X'i**2`` and ``v = rnd(pw << 2 eX, 13)``. With
  ``vP = value(P)`` and ``s = SMOOTH``: ``vN = v`` if ``v >= vP``, else
  ``vN = vP - rnd(vP - v, s)``. P becomes ``encode(vN)``. P rises at once
  with the bin's power and falls with a time constant of ``2**s`` blocks, so
  the normalization never lags a carrier that returns.

  Output. ``Y = (sat16(rnd(Wr X'r - Wi X'i, 24)), sat16(rnd(Wr X'i + Wi X'r, 24)))``
  goes to W0, with ``eY = eX + 2``.

Pass B, block ``k``, each bin (one cycle a bin)
  ``L`` is the position of the leading one of ``value(P)``, or -1 for zero.
  The shift is ``n = max(L - 2 eR, 9)``. Then
  ``G = (sat16(rnd(Er X'r + Ei X'i, n)), sat16(rnd(Ei X'r - Er X'i, n)))``
  with ``eG = eE - eR - 13``. The floor of 9 caps the gain of weak bins.

Pass C, block ``k``, each bin (two cycles a bin)
  ``a = eGc + 22 - STEP``, ``leak = LEAK ? rnd(W, 10 + LEAK) : 0`` and
  ``W = sat24(W + align(Gc, a) - leak)`` for each part. With FREEZE set, W is
  written back unchanged. Revision ``pcc_eco`` also writes back the W of
  bins below its threshold (below).

Power format
  P is 16 bits, ``{e[3:0], m[11:0]}``, with ``value(P) = m * 4**e``.
  ``encode(v)`` takes the smallest ``e`` for which ``rnd(v, 2e) < 4096`` and
  ``m = rnd(v, 2e)``; above ``4095 * 4**15`` it gives ``16'hFFFF``. The scale
  of ``v`` is ``|X'|**2 / 2**13`` in true units, so one bit of P holds a
  true power of 8,192 and the largest window (2**42) still fits.

Weights
  W is 24 bits a part, with 22 fraction bits, so each part lies in -2..2.
  M0 holds ``{Wr[23:0], P[15:8]}`` and M1 ``{Wi[23:0], P[7:0]}``, at the bin's
  address. Pass A writes only the P byte and pass C only the W bytes, by
  write mask.

Loop gain
  With P at the bin's settled power, pass B's power-of-two normalization over
  estimates the gain by less than 2, and the constraint and the half-length
  error block each halve it, so the loop gain per block is below
  ``2**(1 - STEP)``. With the update of block ``k`` serving block ``k+2``, the
  loop ``v(k+2) = v(k+1) - g v(k)`` is stable for ``g < 1``, so STEP is at
  least 1. The parser refuses STEP = 0.

Rounding drift
  Weight taps outside the constraint receive no gradient, so rounding errors
  there would add up for ever. LEAK pulls every weight toward zero by
  ``2**-(10+LEAK)`` a block. Weights below ``2**(9+LEAK)`` do not leak, which
  bounds the drift to that size.

Weight-update threshold (revision pcc_eco)
------------------------------------------

This section holds for revision ``pcc_eco`` only. Revision ``pcc`` has no
threshold, and ignores ADAPT[15:12].

With ``T = ADAPT[15:12]`` (interface specification), pass C of block ``k``
writes the weight of a bin back as read when

    ``T > 0`` and ``L < T``,

where ``L`` is the position of the leading one of ``value(P)``, or -1 for a
zero P, as in pass B. P is the value that pass C reads with the weight,
which pass A of block ``k+1`` has just written. The condition is the same as
``value(P) < 2**T``. A skipped bin gets neither gradient nor leak, and pass A
goes on smoothing its P, so the bin is updated again once its power rises.

- ``T = 0`` keeps the behaviour of ``pcc`` exactly. ``T = 1`` skips only bins
  whose P is zero, and ``T = 15`` every bin whose true power is below
  ``2**28`` (P below ``2**15``).
- ``encode`` keeps ``m`` at 1,024 or more for ``e >= 1``, so ``L`` is
  ``2e + 10`` or ``2e + 11`` there. A bin with ``e = 1`` is skipped only from
  ``T = 13``, one with ``e = 2`` only at ``T = 15`` and ``L = 14``, and one
  with ``e >= 3`` never.
- The window FFT's first pass always shifts by 4, so ``eR >= 4`` and every
  bin that the threshold can reach has the gain floor ``n = 9`` in pass B.
  The field therefore acts only among bins whose gain pass B already caps.

Exponents between units
-----------------------

================= ========================= ==================================
exponent          set by                    used by
================= ========================= ==================================
``eX``            window FFT (k+1)          pass A (k+1), as ``eR``
``eR``            pass A (k+1)              pass B (k+1), status
``eY``            pass A, ``eX + 2``        inverse FFT of Y
``ey``            inverse FFT of Y          subtractor at ``t(k+1)``, status
``eE``            error FFT                 pass B, status
``eG``            pass B                    gradient inverse FFT
``eGc``           constraint FFT            pass C, status
================= ========================= ==================================

The subtractor aligns ``y`` to the received samples:
``e = sat16(d - sat16(align(y, ey)))`` for each part. The sweep after reset
clears every exponent, W0 and R, so the first block's output is ``d`` and its
gradient is zero.

Schedule
--------

Cycles after ``t(k)`` at two engines:

======================================= ======= =======
step                                    cycles  ends at
======================================= ======= =======
forward: subtractor read-out            256     256
forward: window FFT (k+1)               2,400   2,656
gradient: error FFT                     2,400   2,656
gradient: pass B (k)                    512     3,168
forward: pass A (k+1)                   1,024   4,192
forward: inverse FFT of Y               2,400   6,592
gradient: inverse FFT of G              2,400   5,568
gradient: constraint FFT                2,400   7,968
gradient: pass C (k), after pass A      1,024   8,992
======================================= ======= =======

At 2.1 Msample/s the next block ends ``256 * 82 / 2.1 = 9,996`` cycles later,
so the gradient chain leaves 1,004 cycles (10%). With ``ENGINES = 1`` one
engine runs all five transforms in turn, about 14,000 cycles a block
(1.5 Msample/s).

If either chain is still busy at ``t(k+1)``, it is stopped there and the
status of block ``k+1`` reports an overrun. The output of the next block then
uses whatever W0 holds.

Memories
--------

Each macro is behind one wrapper (``pcc_sram``). A request in cycle ``c``
is registered by the wrapper next to the pins, the macro takes it at the
next edge, and the read data is captured beside the pins and is valid in
cycle ``c + 3``. A port takes one request a cycle. The two ports never read
and write one address in the same cycle.

====== ============================ ============================== ===================
macro  contents                     port 0 (read/write)            port 1 (read)
====== ============================ ============================== ===================
V0, V1 reference window, 1,024      front end writes               engine 0 reads
W0     forward array                engine 0, pass A writes        engine 0, pass A, subtractor
W1     gradient array               engine 1, subtractor, pass B   engine 1, pass B, C
W2     received block, 2 x 256      front end writes               subtractor reads
R      X' and ``eR``                pass A writes, pass B reads    unused
M0, M1 weights and P                passes A, B and C              unused
====== ============================ ============================== ===================

Reference sample ``j`` lives at V address ``j mod 1024`` (V0 holds 0..511).
Received sample ``n`` lives at W2 address ``n mod 512``.

The reference pacing (interface specification) keeps the newest reference
sample no more than ``448`` samples ahead of ``rx_count - D``. The window of
block ``k+1`` is read about 300 cycles after ``t(k)``, when the newest sample
can be ``256k + 734 - D`` and the oldest needed is ``256k + 128 - D``. The span
of 606 samples fits the 1,024 of V, and a reference index below zero maps to
an address that the sweep cleared and no sample has reached. A change of D of
up to 256 at one boundary keeps both true.

Clocks and resets
-----------------

``clk_core`` runs all processing. ``clk_dec`` runs only the pass-through;
no signal crosses between them. Each reset has a two-flop synchronizer in
its own domain, with asynchronous assertion and synchronous release, and
``test_mode`` bypasses it. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells
behind ``pcc_clock_gate``, one for each pipeline-stage enable and one for
each pass-through data stage, with ``scan_en`` on their test enable so that
capture still exercises the functional enables. Full scan has 16 chains on
``clk_core`` and one on ``clk_dec``; shift runs at 20 MHz. Shift writes the
SRAMs at random, so leaving test mode needs a core reset.

Floorplan
---------

The macros stand unrotated (R0) in three rows, each with port 0 on its
south edge: R, M0 and M1 along the north edge, W0 and W1 in the middle row,
and V0, V1 and W2 along the south edge, above a channel of placement rows.
The pass-through corridor runs along the east end. The derivation is in the
floorplan note (Floorplan, clocking and budgets: Macro rows).
