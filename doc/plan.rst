Bandaisan-MTR design specification
===================================

Bandaisan-MTR is the multi-tone receiver core of a vector network analyzer's
measurement ASIC. It takes four receivers as 16-bit I/Q samples on two sample
buses, filters and transforms each receiver into 256 frequency bins, removes
the stimulus drift seen on the active reference, averages every bin
coherently, and streams two corrected ratios per tone over AXI4-Stream. It is
one flat hard block on IHP SG13G2 with a 125 MHz core clock, a 50 MHz
configuration clock, about 115,000 placed cells and 20 SRAM macros, laid out
as a 4:1 strip.

This document is the specification. The ports, the register map and the
rules for requests that meet on one resource are in the Bandaisan-MTR
interface specification, and the rows, outline, channels, pins and power
grid are derived in the Floorplan document. The Python model in ``model/``
follows this document bit for bit, and the testbench compares the RTL with
it.

Data flow
---------

Each lane bus carries two receivers, word by word. A frame is 512 words: even
words belong to receiver A and odd words to receiver B, so word ``w`` carries
sample ``n = w / 2`` (integer division) of receiver ``w mod 2``. Lane 0
carries reference 1 (A) and test port 1 (B), and lane 1 carries reference 2
(A) and test port 2 (B). The first word of a frame has the frame strobe.
Both buses come from one digitizer clock, so both strobes, and every valid
word, are expected in the same core cycle.

.. table:: Units

   =================  ========  =============================================================
   unit               per       function
   =================  ========  =============================================================
   ``lane_input``     lane      capture, strobe and gap checks, word counter
   ``pfb_filter``     lane      256 channels of 4 taps, history in three 2P 512x32 macros
   ``coef_store``     shared    one 1P 256x64 macro, one word serves both lanes
   ``fft256``         lane      radix-2\ :sup:`2` single-delay feedback, two receivers interleaved
   ``bin_delay``      lane      fixed delay equal to the tracker latency
   ``derotator``      lane      bin times the conjugate phasor of its tone
   ``accumulator``    lane      32-bit coherent sums in two 2P 512x32 macros (I, Q)
   ``drift_tracker``  shared    phase and rate per tone in a 1P 256x48 macro
   ``lsq_sincos``     tracker   phasor from an 18-bit phase
   ``readout``        shared    corrections (two 1P 512x64 macros), ratios, packets
   ``measure_ctrl``   shared    warm-up, acquire, settle, accumulate, readout
   ``ahb_slave``      fabric    AHB-Lite slave and the fabric side of the crossing
   ``reg_bank``       core      registers and memory windows
   =================  ========  =============================================================

Every lane takes one word per core cycle and produces 256 bins of each of
its two receivers every 512 cycles. The datapath runs on every core cycle
and ``valid`` only qualifies capture. ``LANES`` = 2 is built. The one-lane
fallback of the architecture (buses taking turns, a frame every 1,024 cycles)
is specified there but not implemented.

Number formats
--------------

All arithmetic is two's complement. The following operations are used
throughout and are exact:

* ``rshift_round(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s`` > 0, and
  ``x`` for ``s`` = 0 (rounding half up).
* ``sat(x, n)`` clips ``x`` to ``[-2^(n-1), 2^(n-1) - 1]``.
* ``>>>`` is an arithmetic right shift, ``floor(x / 2^s)``.
* ``trunc_div(a, b)`` is the quotient rounded toward zero.
* A complex value is a pair (re, im); samples and bins are 16-bit pairs.

Sample capture
--------------

``lane_input`` keeps a word counter per lane (both lanes run in step) and a
warm count. A frame is clean when it has 512 words in consecutive cycles,
all with ``valid`` high, the strobe on word 0 only, on both buses in the same
cycles. The lanes are *aligned* once a pair of strobes (both buses, valid,
same cycle) has been seen, and then expect a pair of strobes exactly every
512 cycles.

A fault is any of the following while aligned. Each bit is set by its own
condition, so one cycle can set several, and a strobe with ``valid`` low is
not a strobe. Each sets a sticky bit in ``FAULT``:

.. table:: Sample faults

   =====  ===========  =====================================================================
   bit    name         condition
   =====  ===========  =====================================================================
   0      ``GAP``      ``valid`` low on either bus
   1      ``STROBE``   a strobe pair on a word other than 0, or no strobe pair on word 0
   2      ``STEP``     a strobe on one bus only, or ``valid`` on one bus only
   =====  ===========  =====================================================================

A fault makes the lanes unaligned at once. Every frame still in the
pipeline is discarded (none of its remaining bins is tracked or summed), the
warm count is cleared, and any measurement that
has not begun its readout restarts (see Measurement sequence). While
unaligned, ``valid`` and lone strobes are ignored, and the next strobe pair
realigns both lanes and starts a new frame. The strobe that showed the fault
never starts a frame itself.

Frames are numbered in the order of their first word, from 0 at the first
frame after a core reset, modulo 2\ :sup:`16`. The number counts every frame
that begins, clean or not. A frame is *warm* when it is clean and the three
frames before it were clean and consecutive, so that the filter history is
full. After a realignment frames ``f``, ``f+1`` and ``f+2`` fill the
history and ``f+3`` is the first warm frame.

Every decision about a frame is taken at its first word, from the settings
in force in the core at that cycle, and travels with the frame through the
pipeline: whether it is warm, its FFT scaling, whether it acquires, and
whether it is accumulated. A ``START`` that reaches the core before the
first word of frame ``f`` applies its settings to frame ``f`` onwards, and
frames between measurements use the settings latched at the last start,
``FFT_SCALE`` included.

Filter bank
-----------

For frame ``m`` and receiver ``r``, let ``x_m[n]`` be sample ``n`` (0 to 255)
of that receiver. Channel ``k`` is

.. code-block:: text

   acc     = sum over t = 0..3 of c_t[k] * x_(m-t)[k]     (each of re and im)
   v_m[k]  = sat(rshift_round(acc, 15), 16)

where tap 0 is the current frame and tap 3 the oldest. Coefficient word
``k`` of the coefficient store holds ``c_t[k]`` in bits ``16t+15:16t`` as a
signed 16-bit value (1.0 is 32768 and cannot be stored). Both receivers of
both lanes use coefficient word ``k`` for channel ``k``, so a word is read
once every two cycles. The products are 32 bits and their sum is 34 bits.

The history macro of tap ``t`` (``t`` = 1, 2, 3) holds the frame ``t``
frames old, both receivers interleaved, at address ``w``. A macro is never
read and written at one address in one cycle.

FFT
---

Each receiver's 256 channels ``v[n]``, in natural order, are transformed to
``X[b] = sum over n of v[n] W^(n b)`` with ``W = exp(-j 2 pi / 256)``, in four
radix-2\ :sup:`2` stages. Stage ``p`` (0 to 3) works on blocks of
``L = 256 / 4^p`` values and is two radix-2 steps, numbered ``s = 2p`` and
``s = 2p + 1``. For one block ``z[0..L-1]`` with ``Q = L / 4``:

.. code-block:: text

   step 2p:    for i in 0..L/2-1:
                   u[i]       = scale(z[i] + z[i + L/2], 2p)
                   u[i + L/2] = scale(z[i] - z[i + L/2], 2p)
               for i in 3L/4..L-1:
                   u[i] = -j u[i]              (re, im) -> (im, sat(-re, 16))
   step 2p+1:  for h in {0, L/2}, i in 0..Q-1:
                   y[h+i]     = scale(u[h+i] + u[h+i+Q], 2p+1)
                   y[h+i+Q]   = scale(u[h+i] - u[h+i+Q], 2p+1)
   twiddle:    for h in {0, 1}, g in {0, 1}, i in 0..Q-1, p < 3:
                   e = i * (h + 2 g) * 4^p
                   y[h L/2 + g Q + i] = twiddle(y[h L/2 + g Q + i], e)

after which each quarter of ``y`` (``Q`` values) is a block of the next
stage. After stage 3 the 256 values leave in bit-reversed order:
output position ``q`` holds bin ``bitreverse8(q)``.

``scale(a, s)`` acts on re and im separately, on the 17-bit sum or
difference of two 16-bit values. If bit ``s`` of the frame's scaling
schedule is 1 it gives ``sat(rshift_round(a, 1), 16)``, otherwise ``sat(a, 16)``.
The halved form clips only for a difference of 65535, which rounds up to
32768.
The product with a twiddle is

.. code-block:: text

   twiddle((a, b), e) = ( sat(rshift_round(a*c - b*d, 15), 16),
                          sat(rshift_round(a*d + b*c, 15), 16) )

with ``(c, d)`` entry ``e`` of the twiddle table, ``round(32767 cos(2 pi e /
256))`` and ``round(-32767 sin(2 pi e / 256))`` rounded half away from zero,
written by ``model/gen_twiddles.py`` into ``rtl/fft_twiddle_pkg.sv``. Entry 0
is (32767, 0) and is applied like any other.

A frame *saturates* when any ``sat`` of its filter bank, FFT steps, twiddle
products or derotator clips. Scaling and saturation travel with the frame: each
frame uses the schedule in force at its first word, throughout.

The two receivers stay interleaved through the FFT (delays are doubled), so
the 512 output words of a frame are bin ``bitreverse8(q)`` of receiver A at
word ``2q`` and of receiver B at word ``2q + 1``. The first three steps keep
their delays of 256, 128 and 64 words in 2P 256x32 macros and the rest in
flip-flops.

Drift tracker
-------------

Phases are unsigned 24-bit fractions of a turn and rates are phase steps per
frame in the same unit, taken modulo 2\ :sup:`24`. The tracker holds for
every bin ``k`` a phase ``phi[k]`` and a rate ``omega[k]`` in word ``k`` of
its 256x48 macro (``phi`` in bits 23:0, ``omega`` in 47:24).

It takes bin ``k`` of receiver A of lane ``REFSEL`` (the reference frame's
setting), measures its phase ``theta`` with the CORDIC below, and then:

.. code-block:: text

   acquire:   phi' = theta                       omega' = 0
   track:     pred = (phi + omega) mod 2^24
              err  = (theta - pred) as signed 24-bit
              phi'   = (pred + (err >>> GAIN_PHASE)) mod 2^24
              omega' = (omega + (err >>> GAIN_RATE)) mod 2^24
   phasor:    (cos, sin) = lsq_sincos(phi'[23:6])

``phi'`` and ``omega'`` are written back, and the phasor goes to the
derotators of both lanes. Only warm frames are tracked. The first warm frame
after an alignment always acquires, and so does the first frame of a
measurement that acquires (see Measurement sequence).

CORDIC
~~~~~~

The measured phase of a bin ``(i, q)`` is computed with integers:

.. code-block:: text

   if i < 0:  x = -4 i, y = -4 q, z = 2^23      (a half turn)
   else:      x =  4 i, y =  4 q, z = 0
   for n in 0..15:
       if y >= 0:  x, y, z = x + (y >>> n), y - (x >>> n), z + A[n]
       else:       x, y, z = x - (y >>> n), y + (x >>> n), z - A[n]
   theta = z mod 2^24

with ``A[n] = round(atan(2^-n) / (2 pi) * 2^24)`` rounded half away from zero
(``A[0]`` = 2097152, ``A[1]`` = 1238021, and so on). ``x`` and ``y`` need 21
bits. The vector (0, 0) gives ``theta`` = the sum of all ``A[n]``, which is
well defined and of no use.

Sine and cosine
~~~~~~~~~~~~~~~

``lsq_sincos`` follows sections 3.1 and 4 of "Least Squares Approximation-Based
ROM-Free Direct Digital Frequency Synthesizer" (Wen, Hsu, Ko and Wu): octant
folding and fourth-order polynomials fitted by least squares. For an 18-bit
phase ``p``:

.. code-block:: text

   o  = p[17:15]                         octant
   r  = p[14:0], or its ones' complement when o is odd
   u  = 2 r + 1                          16 bits, t = u / 2^16
   p1 = u << 2
   p2 = (u * u) >> 14
   p3 = (p2 * u) >> 16
   p4 = (p2 * p2) >> 18
   s  = clip((SIN_K0 * 2^18 + sum of SIN_Ki * pi + 2^19) >>> 20, 0, 32767)
   c  = clip((COS_K0 * 2^18 + sum of COS_Ki * pi + 2^19) >>> 20, 0, 32767)

``s`` and ``c`` approximate ``32767 sin(t pi / 4)`` and ``32767 cos(t pi /
4)``. The coefficients are the least-squares fit in ``t`` at the 32,768 step
centres of an octant, times four and rounded half away from zero, written by
``model/gen_sincos.py`` into ``rtl/lsq_sincos_pkg.sv``. Note that a fit to the
truncated terms ``p1`` to ``p4`` gives ``SIN_K3`` = -11274 and ``COS_K0`` =
131067 instead.

.. table:: Polynomial coefficients

   =====  ==========  ==========
   ``i``  ``SIN_Ki``  ``COS_Ki``
   =====  ==========  ==========
   0      1           131068
   1      102904      13
   2      256         -40510
   3      -11273      203
   4      790         1906
   =====  ==========  ==========

The octant then gives the result:

.. table:: Octant unfolding

   ======  ========  ========
   octant  sin       cos
   ======  ========  ========
   0       ``s``     ``c``
   1       ``c``     ``s``
   2       ``c``     ``-s``
   3       ``s``     ``-c``
   4       ``-s``    ``-c``
   5       ``-c``    ``-s``
   6       ``-c``    ``s``
   7       ``-s``    ``c``
   ======  ========  ========

The phasor approximates ``32767 exp(j 2 pi (p + 1/2) / 2^18)``.

Latency
~~~~~~~

From a reference bin leaving the FFT to its phasor at both derotators takes
at most 20 core cycles: 2 of transport in, the prediction beside 8 of CORDIC,
2 for the update, 5 for ``lsq_sincos`` and 2 of transport out, 19 in all.
Each lane's ``bin_delay`` holds its bins for exactly that latency, so both
words of bin ``k`` (receivers A and B) of both lanes meet the phasor of bin
``k``. The state word of a bin is read before the bin arrives and written
once, so the single port serves one read and one write in every two cycles.

Derotator and sums
------------------

Each bin ``(a, b)`` of a tracked frame is multiplied by the conjugate of its
phasor ``(pc, ps)``:

.. code-block:: text

   d = ( sat(rshift_round(a*pc + b*ps, 15), 16),
         sat(rshift_round(b*pc - a*ps, 15), 16) )

The accumulator keeps for every lane, receiver and bin a 32-bit sum of re
and im, at address ``2 k + r`` of its I and Q macros. The first accumulated
frame of a measurement writes ``d`` without reading, and each later one
writes ``S + d``. A sum of at most 65,535 frames of 16-bit values lies
within 32 bits, so the sums never clip.

Measurement sequence
--------------------

A measurement is started by ``CTRL.START`` and runs these steps, each a whole
number of frames:

.. table:: Measurement steps

   ==========  ==================================================================
   step        frames
   ==========  ==================================================================
   warm-up     frames that are not warm; nothing is tracked or accumulated
   acquire     one warm frame, which sets every tone's phase and zeroes its rate
   settle      ``SETTLE`` warm frames, tracked and not accumulated
   accumulate  ``N`` warm frames (``FRAMES``, 0 counts as 1), tracked and summed
   readout     the packet; later frames are tracked and not accumulated
   ==========  ==================================================================

The settings ``REFSEL``, ``FRAMES``, ``GAIN``, ``FFT_SCALE``, ``SETTLE`` and
``CTRL.CORRECT``, including a ``CORRECT`` written in the same ``CTRL`` write
as ``START``, are latched in the cycle in which the core sees the ``START``
write, and ``STATUS.BUSY`` rises then. A write to a setting takes effect at
the next start. ``CTRL.CONTINUOUS`` is not latched. It is read in the cycle
in which the next measurement would start, so setting it during a measurement
makes the next one start then. The measurement's first frame is the first
frame that begins after the start. That frame, or the first warm frame after
it, acquires. Write the settings before ``START``, because a setting written
between the start and the measurement's first frame belongs to the next
measurement.

In continuous mode (``CTRL.CONTINUOUS``) the next measurement starts four
cycles after the readout has read the last sums, and latches the settings
again. Its first frame is the first frame that begins at least five frames
after the last accumulated frame of the packet before (``L + 5``), or the
first to begin after that start if that is later. With the reference
unchanged it needs no acquire and no settle: its first frame is accumulated
at once. With ``REFSEL`` changed, its first frame acquires, then ``SETTLE``
frames settle. Clearing ``CONTINUOUS`` lets the running measurement finish
and starts no other. ``STATUS.BUSY`` stays high from the start until the
last beat of the last packet has been sent.

A sample fault discards the sums of a measurement that has not begun its
readout. It then restarts with the same latched settings after the warm-up:
acquire, settle and all ``N`` frames again, and its header has the
``RESTARTED`` flag. A packet whose readout has begun always completes; the
next measurement then waits for warm-up as usual. When the fault comes
before that measurement starts, it acquires and settles even with ``REFSEL``
unchanged (``ACQUIRED`` 1, ``RESTARTED`` 0). Whether a fault that comes
while the last accumulated frame is still in the pipeline restarts the
measurement depends on whether its last sum was written; tests keep faults
away from that frame.

Whatever the measurement does, every warm frame is tracked, including frames
between measurements and during readout.

Readout
-------

Readout starts in the cycle after the last sum of the measurement is
written. It sends a header beat, then two beats for each bin ``k`` from 0 to
255, T1/Ra and T2/Ra, and marks the last beat with ``res_tlast``. It reads
the sums of one tone in two cycles from both lanes at once (receiver A, then
B) together with the four corrections, and reads a tone every five cycles.
``res_tready`` low stalls it without loss. ``res_tvalid`` never falls before
its beat is taken, and ``res_tdata`` and ``res_tlast`` hold while
``res_tvalid`` is high and ``res_tready`` low.

The arithmetic of a tone is folded over five slots. Two correction
multipliers form the nine real products of ``V`` for Ra, T1 and T2, and two
product multipliers form the ten products of ``den`` and of both numerators.
The divider takes the four quotients of a tone in consecutive cycles and
makes three of its 24 restoring steps in each of its eight register stages.

.. table:: Slots of a tone

   ====  ==========================  ======================================
   slot  correction products         numerator and denominator products
   ====  ==========================  ======================================
   0     Ra k0, Ra k1                ``R'.re^2``, ``R'.im^2``
   1     Ra k2, T1 k0                ``T1'.re R'.re``, ``T1'.im R'.im``
   2     T1 k2, T1 k1                ``T1'.im R'.re``, ``T1'.re R'.im``
   3     T2 k0, T2 k1                ``T2'.re R'.re``, ``T2'.im R'.im``
   4     T2 k2                       ``T2'.im R'.re``, ``T2'.re R'.im``
   ====  ==========================  ======================================

Here ``k0 = C.re (S.re + S.im)``, ``k1 = S.re (C.im - C.re)`` and
``k2 = S.im (C.re + C.im)``, so that ``V.re`` comes from ``k0 - k2`` and
``V.im`` from ``k0 + k1`` before the rounding shift. The two columns run at
different times, because normalization lies between them.

Without back-pressure the readout keeps to the cycles below, counted from its
start ``s``. A read is counted in the cycle in which the readout issues it,
and its enables reach the memories from a register in the next cycle.

.. table:: Readout cycles without back-pressure

   ===================================================  ==============
   event                                                cycle
   ===================================================  ==============
   start                                                ``s``
   receiver A read of tone ``k``                        ``s + 2 + 5k``
   header beat taken                                    ``s + 3``
   receiver B read of tone 255 (last sums read)         ``s + 1,278``
   next continuous measurement starts                   ``s + 1,282``
   last beat taken                                      ``s + 1,306``
   ===================================================  ==============

The second beat of a tone is taken 29 cycles after its receiver A read, the
latency of the pipeline. ``readout_cycles`` is therefore 1,303, which leaves
a margin of 297 cycles to the limit of 1,600. Where this specification says
that the readout has read the last sums, it means the receiver B read of tone
255. The next continuous measurement starts in the cycle after the data of
that read reaches the readout.

Readout starts at most 1,152 cycles after the first word of the last
accumulated frame ``L``. The last sums are then read at most 2,430 cycles
after that word, and the next measurement starts at most 2,434 cycles after
it. This is in frame ``L + 4``, 126 cycles before frame ``L + 5`` begins, so
in continuous mode the next measurement still begins with frame ``L + 5``.

The output FIFO has 11 entries. Together with its output register it holds
12 beats, and each of them is called a place here. The header beat holds a
place from the start until it is taken. A tone is read only when two places
are free, and each of its beats keeps its place until it is taken, so the
FIFO never overflows and the pipeline never waits. The decision to read uses
only counts registered at the start of the cycle. A place freed by a
handshake therefore counts from the next cycle, and ``res_tready`` does not
reach the memory enables or the bus arbitration in the same cycle.

With ``res_tready`` high, the five tones read before a tone hold 10 places
when it is due, so 12 places never delay a read. This holds only while the
second beat of a tone is taken at most 29 cycles after its read. If you
lengthen the pipeline, add two entries for every five cycles, or part of
five, that it gains. With 10 entries reads are delayed and
``readout_cycles`` becomes 1,456.

Back-pressure does not use up the margin. ``readout_cycles`` counts only
cycles with ``res_tready`` high, and during a stall tones are still read
until fewer than two places are free. Reading resumes as soon as two places
are free again. No pattern of back-pressure makes ``readout_cycles`` exceed
1,303 for a packet.

A packet starts only after the last beat of the packet before has been
taken. In continuous mode the next measurement can finish while a stalled
packet still holds places, and its readout then waits. Two packets never
share the FIFO, and every header comes ahead of the beats of its packet.

The correction memories are read in the same cycles as the sums, and only
when ``CORRECT`` is latched at 1. A bus access to a correction memory is
granted in every cycle in which the readout does not read it. A readout
read has priority, and the two reads of a tone come in consecutive cycles
with at least three free cycles before the next tone, so a bus access waits
at most two cycles. This also holds under back-pressure, where a tone can be
read later than its five-cycle slot.

Header
~~~~~~

.. table:: Header beat

   =======  ====================================================================
   bits     field
   =======  ====================================================================
   63:48    measurement count, 0 for the first packet after a core reset
   47:32    frames averaged (``FRAMES`` as latched, 0 reported as 1)
   31:16    number of the first accumulated frame
   15:12    zero
   11       ``ACQUIRED``: the measurement began with an acquire, as every
            measurement that a fault restarted does
   10       ``RESTARTED``: a sample fault restarted the measurement
   9        zero
   8        ``FFT_SAT``: an accumulated frame saturated in either lane
   7:2      zero
   1        ``CORRECT`` as latched: the corrections were applied
   0        the active reference (``REFSEL`` as latched)
   =======  ====================================================================

Ratios
~~~~~~

For tone ``k`` the readout takes the sums ``S_R1`` (lane 0, A), ``S_T1``
(lane 0, B), ``S_R2`` (lane 1, A) and ``S_T2`` (lane 1, B), and the active
reference ``S_Ra``, which is ``S_R1`` for ``REFSEL`` 0 and ``S_R2`` for 1.
Its corrections are the words ``2k`` (reference) and ``2k + 1`` (test) of
``CORR0`` (lane 0) and ``CORR1`` (lane 1). A correction ``C`` holds re in bits
31:0 and im in bits 63:32, each a signed value with 30 fraction bits, so
unity is re = 0x40000000, im = 0. With ``CORRECT`` latched at 0 every
correction is taken as unity, which gives ``V = S`` exactly. The average is the sum divided by ``N``,
and ``N`` cancels in a ratio, so the readout works on the sums:

.. code-block:: text

   V      = ( (C.re*S.re - C.im*S.im + 2^29) >>> 30,
              (C.re*S.im + C.im*S.re + 2^29) >>> 30 )      for T1, T2 and Ra
   norm(V): m = max(|V.re|, |V.im|), b = bit length of m (0 for 0)
            e = b - 17
            V' = V >>> e if e > 0, else V << -e            (18-bit signed)
   num    = ( T'.re*R'.re + T'.im*R'.im,  T'.im*R'.re - T'.re*R'.im )
   den    = R'.re^2 + R'.im^2
   q      = ( trunc_div(num.re * 2^22, den), trunc_div(num.im * 2^22, den) )
   exp    = e_T - e_R

The ratio is ``(q.re + j q.im) * 2^(exp - 22)``. ``q`` fits 25 signed bits
and ``exp`` lies in -34 to 34, which covers ratios from well below -100 dB to
well above +60 dB with 17 significant bits. For a zero reference (``V_Ra`` =
(0, 0)) the beat has ``q`` = (0, 0), ``exp`` = 0 and the ``ZERO_REF`` flag.

.. table:: Ratio beat

   =======  ================================================================
   bits     field
   =======  ================================================================
   63:39    ``q.re``, 25-bit signed
   38:14    ``q.im``, 25-bit signed
   13:6     ``exp``, 8-bit signed
   5:1      zero
   0        ``ZERO_REF``
   =======  ================================================================

Throughput figures
------------------

Two figures come from the testbench's workload run. ``frame_cycles`` is the
number of core cycles between two header beats of consecutive continuous
packets, divided by the difference of their frame numbers, and must be at
most 512. ``readout_cycles`` is the number of core cycles from a header beat
to the last beat of its packet, counting only cycles with ``res_tready``
high, and must be at most 1,600.

Clocks and resets
-----------------

.. table:: Clocks

   ==============  ==========  ==================================================
   clock           period      domain
   ==============  ==========  ==================================================
   ``clk_core``    8.0 ns      datapath, tracker, readout, measurement, registers
   ``clk_fabric``  20.0 ns     AHB-Lite slave, asynchronous to ``clk_core``
   ==============  ==========  ==================================================

In the ``shift`` mode both clocks run at 40.0 ns.

``rst_core_n`` passes a two-flop synchronizer in the core domain that
synchronizes both its fall and its rise, and the core's registers are reset
synchronously from it. A register that drives an SRAM input therefore only
changes at a clock edge, even when the reset pin falls between edges, and a
write in progress completes or does not start. A core reset must be held low
for at least three core cycles to take effect. The core reset returns every
register to its reset value, clears the lanes' alignment and warm counts,
stops any measurement and drops a packet in progress (``res_tvalid`` falls
with the reset). SRAM contents (coefficients, corrections, sums and tracker
state) are kept.

``rst_fabric_n`` is asserted asynchronously in the fabric domain and released
through a two-flop synchronizer. A fabric reset alone resets only the AHB
slave and the fabric side of the crossing. The core keeps running, and its
registers and measurements are unaffected.

``test_mode`` bypasses both reset synchronizers so that scan controls the
resets.

Register crossing
~~~~~~~~~~~~~~~~~

Every register and memory access crosses from ``clk_fabric`` to ``clk_core``
as a four-phase request and acknowledge through two-flop synchronizers. The
fabric side holds the address, write data and direction in registers without
reset, loaded only while the request is low, and the core side captures them
once, when it sees the request rise. After a fabric reset the slave raises no
request until it sees the acknowledge low.

The fabric domain holds a core-down flag. It is set asynchronously by
``rst_core_n`` low and released by a fabric-domain synchronizer after
``rst_core_n`` rises, and then passes two more fabric flip-flops without
reset, whose output alone the slave reads. The slave therefore acts on a
core reset from the third fabric edge after ``rst_core_n`` falls, and at the
first two it can still raise a request while the core is already in reset.
Once it sees the flag, the slave answers every transfer with an ERROR
response, a transfer waiting for its acknowledge ends with ERROR, and its
request is withdrawn.

The slave sends the core a third signal, ``x_down_seen``, from a flip-flop.
It is high while the slave is in reset. Otherwise it takes, at every fabric
edge, whether the slave sees the flag and holds no request, so it rises one
fabric cycle after any withdrawn request has fallen and falls one cycle after
the slave sees the core's reset end. The core side passes it through a
two-flop synchronizer that the core reset clears, except in test mode.
After its own reset the
core accepts no request until it has seen ``x_down_seen`` high, and then only
one that it has seen low before. A request raised before a core reset, or at
the two edges before the slave acts on it, is therefore never performed
after the reset. A high half cut by the reset thus never lands above the low
half that the reset cleared from ``STAGING``. The core has left its reset
long before the signal falls, so the next request is accepted as usual.

A transfer that ends with ERROR because of a reset may or may not have taken
effect, and is never half done: a register keeps its old value or takes the
new one, and so does a memory word.

Test
----

Every flip-flop is in one of 16 chains, balanced within 2% and stitched by
location. Each chain stays in one clock domain, except one that passes from
the fabric domain to the core domain through a lockup latch. No chain ends on
a synchronizer's first stage.

Most flip-flops are scan flip-flops. A flip-flop whose data input is the
output of another flip-flop of the same clock in the synthesized netlist, with
nothing in between, may stay a plain flip-flop as that flip-flop's
shift-register follower. It sits in its chain right behind its driver, so it
takes the chain's value on every shift clock just as it takes its driver's
value on every functional clock. Where several flip-flops take one driver's
output, one of them is its follower and the others are scan flip-flops.
Synchronizer stages are never followers, a ring of followers keeps one scan
flip-flop where the chain enters it, and where a chain's length cuts a run of
followers, the first follower of the next chain becomes a scan flip-flop.
Buffers and delay cells that layout later puts on a follower's data net change
nothing, since the follower still copies its driver. A follower that misses
its hold margin once the clock tree is built becomes a scan flip-flop with its
scan input on its data net and keeps its place in the chain. Its multiplexer
adds some delay to the path, and what hold still misses is repaired with delay
cells like any other path. In the capture cycle a follower takes its driver's
value where its clock runs, as in functional operation, so a test pattern
generator must model it as a chain cell with that function.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with
their test input on ``scan_en``, so every gate is open while shifting. The
gated groups are a lane's datapath registers while the lanes are unaligned,
the accumulate pipeline outside accumulation, the readout pipeline outside
readout, and the register bank between accesses. SRAM clock pins are never
gated: an idle macro has its memory enable low.

SRAMs
-----

.. table:: Memories

   =============  =========================================  =====  ===============
   role           macro (wrapper)                            count  port use
   =============  =========================================  =====  ===============
   tap history    RM_IHPSG13_2P_512x32 (``sram_2p_512x32``)  6      write A, read B
   accumulators   RM_IHPSG13_2P_512x32 (``sram_2p_512x32``)  4      write A, read B
   FFT delays     RM_IHPSG13_2P_256x32 (``sram_2p_256x32``)  6      write A, read B
   coefficients   RM_IHPSG13_1P_256x64 (``sram_1p_256x64``)  1      filter, bus
   tracker state  RM_IHPSG13_1P_256x48 (``sram_1p_256x48``)  1      tracker
   corrections    RM_IHPSG13_1P_512x64 (``sram_1p_512x64``)  2      readout, bus
   =============  =========================================  =====  ===============

Every wrapper captures the macro's read data in a flip-flop beside the pins,
with no logic in between, so read data is valid two cycles after the address.
At the slow corner a 512-word macro gives read data 6.6 ns after its clock
and a 256-word one 5.3 ns, so the capture closes with about 0.4 ns to spare
and no multiplier reads a macro directly. The BIST inputs are tied inactive,
the bit masks high and DLY to 1 inside the wrappers. A two-port macro is
never read and written at one address in one cycle, because it has no
conflict handling.

RTL freeze
----------

Release 1.0 froze the RTL at commit ``8d998e6``, the RTL of the first routed
layout and of the first whole sign-off run. A later change to the RTL needs a
reason from a report, a review or a failing test, and the run record that
shows it. Release 1.1 changed it for these reasons:

.. table:: RTL changes of release 1.1

   ==========================================  ============================================
   change                                      reason and record
   ==========================================  ============================================
   readout at five cycles a tone, divider of   area by unit (``runs/area_by_unit.rst``),
   eight stages, FIFO of 11 entries            reviewed (Design review), ``runs/area_recovery.rst``
   derotator operands per product              worst setup path of release 1.0
                                               (``runs/setup_margin.rst``)
   FIFO rows guarded past the depth            the proof of the synthesized netlist gave no
                                               answer with 11 entries (``runs/area_recovery.rst``)
   ==========================================  ============================================

Release 1.2 changed it for these reasons:

.. table:: RTL changes of release 1.2

   ==========================================  ============================================
   change                                      reason and record
   ==========================================  ============================================
   the slave's ``x_down_seen``, and the core   a short core reset half-wrote a memory word
   arming only after it has seen it            (Design review, K1; unit bench ``ahb_slave``)
   ``STEP`` from strobes qualified by valid    a frame line with valid low set ``STEP``
                                               (unit bench ``frame_sync``)
   ==========================================  ============================================

Release 1.3 changed it for this reason:

.. table:: RTL change of release 1.3

   ==========================================  ============================================
   change                                      reason and record
   ==========================================  ============================================
   a fault after a packet's readout has        with the readout held up, the next
   begun makes the next continuous             continuous measurement summed its first
   measurement acquire and settle              warm frame at once, with ``ACQUIRED`` 0
                                               (unit bench ``measure_ctrl``,
                                               ``runs/release_1_3.rst``)
   ==========================================  ============================================
