Arosa-PPE specification
=======================

Arosa-PPE is the transient FFT and peak-picking block of an orbital-trap mass
spectrometer's acquisition chip. The chip arrays eight instances in one row,
abutted east to west. The channelizer splits each scan's transient into 512
complex sub-bands of 4,096 samples. Each instance keeps the 64 sub-bands whose
tags it owns, passes the others east, and for each of its own sub-bands
windows the samples, runs a 4,096-point radix-2 FFT in sixteen SRAM banks,
forms a magnitude or absorption spectrum, picks peaks against a running noise
threshold and sends one calibrated m/z record for each peak, then a closing
record, to the peak collector on the north edge.

The block is one flat level, ``arosa_ppe``, in ASAP7 at 1.28 GHz
(``clk``, 0.78125 ns). The register port runs on ``cfg_clk`` at 100 MHz,
asynchronous to ``clk``. All arithmetic below is on integers. ``>>>`` is an
arithmetic (floor) shift of a signed value, ``>>`` a shift of an unsigned one,
and every rounding "to nearest, ties up" is ``(x + 2^(n-1)) >>> n``.

Parameter
---------

``LANES`` on ``arosa_ppe`` sets the number of butterfly lanes: 4 or 2. The
block is built with 2, the count chosen at the first synthesis (run record
Lane count at the first synthesis). The value can be read in register
``CAP``.

Sub-band data flow
------------------

Input beats
~~~~~~~~~~~

A sub-band is 2,048 beats on the ``sb_in`` stream, all with the same 9-bit tag
``t``. Beat ``b`` (0 to 2047) carries samples ``n = 2b`` in ``data[31:0]`` and
``n = 2b+1`` in ``data[63:32]``. A sample is two signed 16-bit numbers, the
real part in the low half and the imaginary part in the high half.

A beat is *matching* when ``CTRL.enable`` is 1 and
``(tag & TAG_MASK) == (TAG_MATCH & TAG_MASK)``. Matching beats are consumed.
Every other beat leaves on ``sb_out`` unchanged and in order: a beat
accepted at a ``clk`` edge is transferred on ``sb_out`` at most 3 edges
later while ``sb_out_ready`` is high.

The load counts matching beats. When a matching beat arrives with a tag that
differs from the tag of a partly loaded sub-band, the partial data is
discarded and the load restarts with that beat as beat 0 (and the live set is
latched again). So a reset, a lost beat or a change of ``TAG_MATCH`` costs
only the interrupted sub-band.

Once the 2,048th beat is in, the sub-band is processed. While the banks are
busy, the input takes the next matching beat and at most one beat after it,
and then holds ``sb_in_ready`` low until the banks are free again, which
stalls the stream behind them. A forwarded beat among the two leaves at
once, ahead of the waiting matching beat; matching beats keep their order,
and so do forwarded beats. The chip must space one instance's sub-bands at
least six positions apart in stream order at four lanes, where a sub-band
takes 10,384 cycles, and nine at two lanes, where it takes 16,528 (Cycle
budget). The default mask (``tag[2:0]``) spaces them eight apart. The restart
rule realigns an instance only where its consecutive sub-bands differ in tag,
so a mask that selects a single tag has no such recovery.

Live set
~~~~~~~~

When the first beat of a sub-band enters the banks, the block latches the
live set: ``CTRL.mode``, ``THRESH.k``, ``NOISE_INIT``, ``NOISE_MIN``,
``PHASE_C0`` to ``PHASE_C2``, ``ROT_Q_RE``, ``ROT_Q_IM`` and
``CAL_SELECT``. Register writes therefore never change a sub-band in flight.
A first beat that the input takes while the banks are busy waits there, and
a register write applied before it enters the banks reaches its sub-band. ``TAG_MATCH``, ``TAG_MASK`` and
``CTRL.enable`` act on the next beat that arrives.

Apodizer
~~~~~~~~

The apodizer multiplies both samples of a beat by their window coefficients
and writes the results into the banks in bit-reversed order, two points per
cycle. The window is symmetric, 4,096 coefficients long, stored as its first half
``h[0..2047]`` (unsigned 16-bit, value ``h/65536``). Window word ``j`` (0 to
255) holds ``h[8j+e]`` in bits ``[16e+15:16e]``, ``e`` = 0 to 7. The
coefficient for sample ``n`` is ``w(n) = h[n]`` for ``n < 2048`` and
``h[4095-n]`` otherwise.

Each component ``x`` of sample ``n`` becomes

    ``y = (x * w(n) + 2^13) >>> 14``

a signed 18-bit value (it cannot overflow). The windowed sample is stored as a
point of two signed 32-bit components (sign-extended), real part in bits
``[31:0]`` of the bank word and imaginary part in ``[63:32]``.

Bank map
~~~~~~~~

Sample ``n`` is written at point address ``a = bitrev12(n)``. Point ``a``
lives in bank ``b = a[3:0] ^ a[7:4] ^ a[11:8]`` at word ``a[11:4]``. The two
samples of a beat differ in ``a[11]`` and so lie in different halves (bank
bit 3). After the FFT, bin ``k`` lies at point address ``k``.

FFT
~~~

A 4,096-point radix-2 decimation-in-time FFT, in place, 12 stages ``s = 0``
to 11. In stage ``s`` every pair of addresses ``(a, a + 2^s)`` with
``a[s] = 0`` is one butterfly, with ``A = X[a]``, ``B = X[a + 2^s]`` and
twiddle index ``kw = (a mod 2^s) << (11 - s)`` (0 to 2047):

    ``P = round(W(kw) * B)``, ``X[a] = A + P``, ``X[a + 2^s] = A - P``

with

    ``P.re = (B.re*W.re - B.im*W.im + 2^14) >>> 15``

    ``P.im = (B.re*W.im + B.im*W.re + 2^14) >>> 15``

No stage scales. Components stay within signed 32 bits for any input
(largest about 4096 x sqrt(2) x 2^17 = 7.6e8).

FFT schedule
~~~~~~~~~~~~

The result of a stage does not depend on the order of its butterflies. The
RTL uses the order below, which reads and writes every bank in every cycle
of a stage without a conflict.

At four lanes one cycle of stage ``s`` does the four butterflies whose
addresses differ only in two further bits ``p`` and ``q``, chosen so that
``s``, ``p`` and ``q`` differ modulo 4. The eight points then lie in eight
different banks that share one value of the remaining bank bit ``r``. The
groups are counted so that bank bit ``r`` equals the lowest bit of the group
counter and alternates every cycle. With an odd read-to-write latency ``L``
the eight writes of cycle ``t - L`` therefore fall in the eight banks that
cycle ``t`` does not read. Each stage ends with a drain of ``L`` cycles, so
the next stage reads only finished points.

==============  ===  ===  ===  =====  ===  ===  ===  =====  ===  ===  ===  =====
stage ``s``     0    1    2    3      4    5    6    7      8    9    10   11
==============  ===  ===  ===  =====  ===  ===  ===  =====  ===  ===  ===  =====
``p``           3    3    3    4      7    7    7    8      11   11   7    8
``q``           1    2    4    5      5    6    8    9      9    10   8    9
``r``           2    0    1    2      2    0    1    2      2    0    1    2
halves          own  own  own  cross  own  own  own  cross  own  own  own  cross
==============  ===  ===  ===  =====  ===  ===  ===  =====  ===  ===  ===  =====

Bank bit 3 splits the banks into a west and an east half. Where ``s mod 4``
is not 3, ``p`` or ``q`` has residue 3, so each half holds two whole
butterflies for the two lanes beside it. Only stages 3, 7 and 11 pair points
across the halves, and then each lane reads and writes one point in the far
half. At two lanes a cycle does the two butterflies that differ in ``p``,
and the same argument holds.

Up to stage 9, ``p`` and ``q`` lie above ``s``, so all butterflies of a cycle
share one twiddle index. In stages 10 and 11 their indices differ by
multiples of 256 and come from one twiddle word. The twiddle SRAM is
therefore read at most once per cycle. The model checks that every cycle of
every stage uses distinct banks and one twiddle word, and the RTL asserts
the same.

Twiddle table
~~~~~~~~~~~~~

The twiddle SRAM holds a quarter wave of 1,024 entries ``(C[m], S[m])``, each
two signed 16-bit numbers. Word ``w`` (0 to 255) holds entries ``w``,
``w+256``, ``w+512`` and ``w+768`` in bits ``[31:0]``, ``[63:32]``,
``[95:64]`` and ``[127:96]``. In each entry ``C`` is the low half and ``S``
the high half. The intended content is

    ``C[m] = min(32767, round(32768 cos(2 pi m / 4096)))``,
    ``S[m] = min(32767, round(32768 sin(2 pi m / 4096)))``

but the hardware uses whatever was loaded, except that no entry may be
-32768: where ``R`` negates such an entry, the 24-bit seed
``s(m) = R(ns) << 8`` of the spectral stage cannot hold the result, 32768
(the FFT would use it as it is). The rotation ``R(n)``, for a
12-bit phase index ``n`` (``n/4096`` of a turn, ``e^(-j 2 pi n / 4096)``),
with quadrant ``q = n[11:10]`` and ``m = n[9:0]``, is

======  ============  ============
``q``   ``R.re``      ``R.im``
======  ============  ============
0       ``C[m]``      ``-S[m]``
1       ``-S[m]``     ``-C[m]``
2       ``-C[m]``     ``S[m]``
3       ``S[m]``      ``C[m]``
======  ============  ============

The FFT uses ``W(kw) = R(kw)`` (``kw < 2048``, quadrants 0 and 1).

Spectral stage
~~~~~~~~~~~~~~

The spectral stage turns every bin into one unsigned value for the detector,
either the magnitude squared or the absorption value, which is the real part
after a phase correction. Bins are read two per cycle in increasing
frequency. Processing index ``i`` (0 to 4095) reads bin
``k = (i + 2048) mod 4096``, and cycle ``c`` (0 to 2047) handles ``i = 2c``
and ``2c+1``. The absolute frequency of index ``i`` in
fine bins is ``F = 4096 t + i``.

Each bin gives an unsigned 40-bit spectral value ``V`` and a flag ``Z``.

Magnitude mode (``mode = 0``): ``V = min(2^40 - 1, (X.re^2 + X.im^2) >> 22)``,
``Z = 0``.

Absorption mode (``mode = 1``): ``V = Re(X * Rot(i))`` rounded,

    ``u = (X.re*Rot.re - X.im*Rot.im + 2^14) >>> 15``

and ``V = min(2^40 - 1, u)``, ``Z = 0`` when ``u >= 0``; ``V = 0``, ``Z = 1``
(clamped) when ``u < 0``.

The phase is quadratic in absolute frequency. With the live ``PHASE_C0``,
``PHASE_C1``, ``PHASE_C2`` (``c0``, ``c1``, ``c2``, 32-bit fractions of a
turn) and the tag ``t``, all modulo 2^32:

    ``p0 = c0 + (c1 << 12) * t + (c2 << 24) * t * t``

    ``p1 = c1 + (c2 << 13) * t``

    ``p2 = c2``

so that ``phi(i) = p0 + p1*i + p2*i*i`` (mod 2^32). The rotation is
``e^(-j 2 pi phi / 2^32)``, approximated as follows.

* Even index ``i = 2m``: ``Rot = R(ne)`` with ``ne = ((phi(i) + 2^19) >> 20) mod 4096``.
  ``phi`` is stepped by exact second differences, so ``ne`` is exact.
* Odd index ``i = 2m+1``: ``Rot = round(R(ne(m)) * s(m))``, where
  ``R(ne(m))`` is the rotation of the even index ``2m`` in the same cycle
  and ``s(m)`` is the step rotation ``e^(-j 2 pi (p1 + p2 (4m+1)) / 2^32)`` in signed
  24-bit components (Q1.23). The four seeds ``s(0..3)`` come from the table:
  ``s(m) = R(ns) << 8`` with ``ns = ((sigma(m) + 2^19) >> 20) mod 4096`` and
  ``sigma(m) = p1 + p2*(4m+1)`` (mod 2^32). Then
  ``s(m+4) = round24(s(m) * Q)`` with ``Q = (ROT_Q_RE, ROT_Q_IM)``, where

      ``round24(a*b).re = (a.re*b.re - a.im*b.im + 2^22) >>> 23``,
      ``round24(a*b).im = (a.re*b.im + a.im*b.re + 2^22) >>> 23``,

  each saturated to -2^23..2^23-1. Seeds and ``Q`` can lie a few LSBs
  above 1.0, and a wrapped component would corrupt every later step of
  that chain. Software writes
  ``Q = e^(-j 2 pi 16 p2 / 2^32)`` in Q1.23.
  The odd rotation is ``Rot.re = clamp16((R.re*s.re - R.im*s.im + 2^22) >>> 23)``
  and ``Rot.im = clamp16((R.re*s.im + R.im*s.re + 2^22) >>> 23)``, where
  ``clamp16`` limits to -32768..32767.

Rotation error (estimate)
~~~~~~~~~~~~~~~~~~~~~~~~~

The rules above are exact, so the model and the RTL agree bit for bit. How
far ``Rot`` lies from the ideal rotation follows from its rounding steps. The
bound below is derived by reasoning and is an estimate until the model
measures it. Each term is relative to a unit rotation (2^15 in ``R``, 2^23 in
``s``), and to first order a phase error in radians counts like a relative
magnitude error.

=====================================================  ==========  ==========
source                                                 even ``i``  odd ``i``
=====================================================  ==========  ==========
``ne`` rounded to 1/4096 turn (half of 2 pi/4096)      7.7e-4      7.7e-4
table entry, at most 1 LSB of 2^15                     3.1e-5      3.1e-5
seed: ``ns`` rounded to 1/4096 turn, table entry                   8.0e-4
``Q`` (1.2e-7) and ``round24`` (8.4e-8), 511 steps                 1.0e-4
odd product rounded to 2^15 (0.71 LSB)                             2.2e-5
total ``e``                                            8.0e-4      1.7e-3
=====================================================  ==========  ==========

An odd index ``2m+1`` takes ``floor(m/4)`` chain steps, at most 511. The
absorption value then obeys ``|u - Re(X e^(-j 2 pi phi / 2^32))| <= e |X| + 0.5``.
For example, a bin with ``|X| = 2^28`` is within about 2.1e5 of the ideal
value at an even index and 4.6e5 at an odd one. The worst case adds every
rounding with the same sign. For rounding errors spread evenly, the phase
rounding alone is about 4.4e-4 rad RMS per table lookup.

Over 511 steps the magnitude of ``s`` can drift by up to about 1.4 LSB per
step (0.71 from a ``Q`` rounded to nearest and 0.71 from ``round24``), which
the chain term above includes. A seed component can be 32767 x 256 =
8,388,352, only 255 LSB below 2^23 - 1, so a growing chain can reach the
saturation limit. Saturation then pulls that component back toward its ideal
value, so it does not widen the bound.

Noise level and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

The detector keeps a noise level ``N``, unsigned with 40 integer and 8
fraction bits (48 bits). It starts each sub-band at ``N(0) = N(1) =
NOISE_INIT << 8``. Cycle ``c`` compares both its bins with

    ``T(c) = (N(c) << K) >> 8``   (56 bits, ``K`` = ``THRESH.k``, 0 to 15)

A bin is *below* when ``V < T(c)`` and ``Z = 0``. The mean of cycle ``c`` is
``M(c) = (V0 + V1) >> 1`` when both bins are below, the one value when one
is, and undefined when none is. Then

    ``N(c+2) = max(NOISE_MIN << 8, N(c+1) + (((M(c) << 8) - N(c+1)) >>> 4))``

when cycle ``c`` had a bin below, and ``N(c+2) = N(c+1)`` otherwise. The
subtraction is signed (49 bits).

Because only bins below ``T`` enter the mean, ``N`` settles where the mean of
the noise below ``N * 2^K`` equals ``N``. For Gaussian noise that holds near
the noise mean for ``K`` of 2 or more. With ``K`` of 0 or 1 ``N`` sinks
towards ``NOISE_MIN`` and most noise maxima become peaks (the model shows
``N`` falling from 1,000 to 9 with ``K`` = 0), so software must keep ``K`` at
2 or more.

Peaks
~~~~~

The detector looks for local maxima above the threshold. Index ``i`` is a
peak when ``1 <= i <= 4094``, ``V[i] > T(i >> 1)``,
``V[i] > V[i-1]`` and ``V[i] >= V[i+1]``. Two adjacent indices are never
both peaks, so there is at most one peak per cycle. Index 0 and 4095 are
never peaks.

For each peak the detector stores the base-2 logarithms of ``V[i-1]``,
``V[i]`` and ``V[i+1]``, piecewise linear (16 bits, 6 integer and 10 fraction
bits):

    ``lg(0) = 0``; otherwise ``e = floor(log2 v)`` and
    ``lg(v) = (e << 10) | (((v << (39 - e)) >> 29) & 1023)``

(the ten bits after the leading one).

Peak list
~~~~~~~~~

The peak list is a circular queue of 256 words in a ``fakeram_256x64``. Each
sub-band appends its peaks in order of ``i`` and then one closing entry. One
entry is always kept for the closing entry: a peak is stored only while at
least two entries are free, and a peak that finds no room is dropped and
counted. A spectral phase starts only when at least one entry is free and
the tag queue has room. Entries are freed as the interpolator takes them.
Whether a peak finds room depends on ``pk_ready``. What a bench can check is
that the records of a sub-band are an in-order subset of its peaks,
and that the closing record's stored and dropped counts add up to the peaks
found.

The tag queue holds four entries (tag, calibration set). It is pushed at each
spectral start and popped when the interpolator hands the closing record to
the peak port, before ``pk_ready`` takes it; from then on the sub-band's
calibration set is no longer in use, and ``SUBBANDS`` and ``DROPPED`` count
the sub-band.

Interpolator
~~~~~~~~~~~~

The interpolator takes one peak-list entry at a time, at least one every 32
cycles, while the next sub-band loads. The RTL is built to take one every
30 cycles. For a peak at index ``i`` of sub-band
``t`` with logarithms ``L-``, ``L0``, ``L+``:

1. Gaussian offset. ``num = L+ - L-`` (signed, so a peak that leans towards ``i+1`` gives ``d > 0``) and
   ``den = 2 * (2*L0 - L- - L+)``. If ``den <= 0``, ``d = 0``. Otherwise
   ``d = sign(num) * floor((|num| << 12) / den)``, then limited to
   -2048..2048. ``d`` is the offset in 1/4096 of a bin.
2. Frequency. ``fq = (F << 12) + d`` with ``F = 4096 t + i`` (33 bits),
   and ``f = max(fq, 2^29)``.
3. Reciprocal (the divider). The frequency is normalized first, so that the
   reciprocal keeps 32 significant bits at every tag: ``e = floor(log2 f)``
   (29 to 32), ``fn = f << (32 - e)`` (``2^32 <= fn < 2^33``) and
   ``r = min(2^32 - 1, floor(2^64 / fn))``.
4. Calibration with set ``(A, B)`` of the sub-band (``A`` unsigned 32-bit,
   ``B`` signed 32-bit): ``r2 = (r*r) >> 32``, ``r4 = (r2*r2) >> 32``,
   ``za = A*r2``, ``zb = B*r4`` (signed),
   ``z = (za << (2e - 58)) + zb`` and
   ``mz = min(2^36 - 1, max(0, (z + 2^(4e - 89)) >>> (4e - 88)))``.

So ``mz`` is ``A * 2^62 / f^2 + B * 2^120 / f^4`` in the units that software
chose for ``A`` and ``B``, rounded to 36 bits. ``r2`` keeps at least 30
significant bits and ``r4`` at least 28 at every tag, so the rounding of
``mz`` dominates its error (below 1e-8 relative over the tags where ``mz``
does not saturate). The floor on ``f`` (tag 32) lies far below any useful
frequency: with ``A`` near 2^32 every lower frequency saturates anyway. For
example, ``A`` = 3,000,000,000 and ``B`` = -1,500,000,000 give
``mz`` = 744,140,625 at ``F`` = 2^20 bins.

Peak records
~~~~~~~~~~~~

Each record is one 64-bit beat on ``pk_data``.

================  ==============  ==================================
bits              peak record     closing record
================  ==============  ==================================
63                0               1
62:54             tag ``t``       tag ``t``
53:42             index ``i``     peaks stored (0 to 4094)
41:36             ``L0[15:10]``   peaks dropped, bits 11:6 (saturating at 4095)
35:30             ``mz[35:30]``   peaks dropped, bits 5:0
29:0              ``mz[29:0]``    0
================  ==============  ==================================

A sub-band's records come out in order of ``i``, followed by its closing
record, and sub-bands come out in the order that they were loaded.

Calibration sets
~~~~~~~~~~~~~~~~

There are two sets, ``(CAL_A0, CAL_B0)`` and ``(CAL_A1, CAL_B1)``.
``CAL_SELECT`` is part of the live set. The selected set number travels with
the sub-band through the tag queue, so every peak uses its own scan's
values. A set is *in use* while a tag-queue entry names it, or while a
sub-band is loading or in process (``STATUS.busy``) and its live set names
it (``STATUS`` bits 3 and 4). After a reset neither set is in use, so both
can be written before the first beat. A write to a set in use is dropped and sets the
sticky bit ``STATUS.cal_drop``. Software writes the idle set and then
switches ``CAL_SELECT``.

Cycle budget
~~~~~~~~~~~~

A sub-band passes through three phases in turn, because one sub-band fills
the sixteen banks exactly. The interpolator and the peak port work from the
peak list while the next sub-band loads, so they are not on this path.

==========  ================================  ================================================
phase       ``clk`` cycles                    work in each cycle
==========  ================================  ================================================
load        2,048                             one beat, two bank writes, one window read in
                                              four beats
FFT         12 x (2048/``LANES`` + ``L``)     ``LANES`` butterflies with one twiddle read,
                                              then ``L`` drain cycles after each stage
spectral    2,048 + ``D``                     two bins into the detector
==========  ================================  ================================================

``D`` covers the seed lookups, the spectral pipeline and the handovers
between phases. A sub-band therefore takes 24,576/``LANES`` + 4,096 +
12 ``L`` + ``D`` cycles. The Arosa-PPE block implementation specification
(Function) allows 24,576/``LANES`` + 5,400, which leaves 1,304 - 12 ``L`` -
``D`` cycles at either lane count.

The RTL has ``L`` = 9 and ``D`` = 36, where about 20 were planned. With own
sub-bands offered back to back and ``pk_ready`` high, a sub-band takes
16,528 cycles at two lanes against 17,688, and 10,384 at four lanes against
11,544, a margin of 1,160 cycles at either lane count (``make
check_held_beat``, case ``period``, interval between the edges that take
consecutive first beats into the banks). A spectral phase that waits for room
in the peak list or the tag queue adds to the period.

The bench's workload run reports 16,757 cycles (``subband_cycles``). It
counts from the acceptance of a sub-band's first beat at the west input to
that of this instance's next sub-band, or between last beats, whichever is
longer, over pairs whose second sub-band waited at the input. A first beat
that the input takes while the banks are busy waits inside the block, so
that interval also holds the wait of a first beat taken early.

Register port
-------------

Transfers
~~~~~~~~~

A four-phase request and acknowledge on ``cfg_clk``. The requester raises
``req`` with ``we``, ``addr`` and ``wdata`` stable and holds them until it
sees ``ack``. It then lowers ``req``, and the responder lowers ``ack``.
``rdata`` is valid while ``ack`` is high after a read. A new ``req`` may rise
only after ``ack`` has fallen.

``addr[31:28]`` is a hop count. Zero addresses this instance, with the
register address in ``addr[27:0]``. Any other value is decremented and the
access passes east on ``cfg_out``, and the east answer (``ack``, ``rdata``)
is passed back west. A local access crosses to ``clk`` through two-flop
synchronizers in both directions.

Register map
~~~~~~~~~~~~

Addresses are word addresses in ``addr[27:0]``. Unlisted addresses read 0
and ignore writes, and so do the bits of a register outside its fields.
``ROT_Q_RE`` and ``ROT_Q_IM`` read zero-extended.

=========  ==============  ====  =================================================  ==========
address    name            type  fields                                             reset
=========  ==============  ====  =================================================  ==========
0x000      CAP             RO    [31:16] 0x50E5, [7:0] LANES                        --
0x001      CTRL            RW    [0] enable, [1] mode (0 magnitude, 1 absorption)   0x1
0x002      TAG_MATCH       RW    [8:0]                                              0x000
0x003      TAG_MASK        RW    [8:0]                                              0x007
0x004      THRESH          RW    [3:0] k                                            0x3
0x005      NOISE_INIT      RW    [31:0] start value of ``N`` (integer)              0x100
0x006      NOISE_MIN       RW    [31:0] floor of ``N`` (integer)                    0x1
0x007      PHASE_C0        RW    [31:0]                                             0
0x008      PHASE_C1        RW    [31:0]                                             0
0x009      PHASE_C2        RW    [31:0]                                             0
0x00A      ROT_Q_RE        RW    [23:0] signed                                      0x7FFFFF
0x00B      ROT_Q_IM        RW    [23:0] signed                                      0
0x00C      CAL_A0          RW    [31:0] unsigned                                    0
0x00D      CAL_B0          RW    [31:0] signed                                      0
0x00E      CAL_A1          RW    [31:0] unsigned                                    0
0x00F      CAL_B1          RW    [31:0] signed                                      0
0x010      CAL_SELECT      RW    [0]                                                0
0x011      STATUS          RO    see below (bit 5 is write 1 to clear)                                          --
0x012      SUBBANDS        RO    [31:0] sub-bands closed (wraps)                    0
0x013      DROPPED         RO    [31:0] peaks dropped (wraps)                       0
0x1000+    WINDOW          RW    word ``j`` part ``e``: 0x1000 + 4j + e              --
0x2000+    TWIDDLE         RW    word ``j`` part ``e``: 0x2000 + 4j + e              --
=========  ==============  ====  =================================================  ==========

``STATUS`` has these fields:

=====  ==============  ==============================================  ============
bits   field           meaning                                         after
                                                                       ``rst_n``
=====  ==============  ==============================================  ============
0      busy            a sub-band is loading or in process             0
2:1    phase           0 idle or loading, 1 FFT, 2 spectral or a       0
                       complete sub-band waiting for room in the
                       peak list or the tag queue
3      set 0 in use    see Calibration sets                            0
4      set 1 in use    see Calibration sets                            0
5      ``cal_drop``    sticky, set by a dropped calibration write,     0
                       cleared by a write of 1 to bit 5
=====  ==============  ==============================================  ============

Table access
~~~~~~~~~~~~

Part ``e`` (0 to 3) of a table word is bits ``[32e+31:32e]``. Writes of
parts 0 to 2 go to one staging register that both tables share, and a write
of part 3 writes the
whole 128-bit word to the SRAM. A read returns part ``e`` of the word as stored.
The datapath has priority: a table access waits for a cycle in which the
datapath does not read that SRAM. The window SRAM is read at most once every
four cycles, so a window access waits at most one cycle. The twiddle SRAM is
read in every cycle of an FFT stage and is free in the drain cycles between
stages. The spectral phase reads it for its four seeds, and in absorption
mode (``CTRL.mode`` = 1) for every bin as well. A twiddle access therefore
waits at most one FFT stage, 2,048/``LANES`` ``clk`` cycles (1,024 at two
lanes, 0.80 us), in magnitude mode, and at most the spectral phase, 2,048
``clk`` cycles (1.60 us), in absorption mode. An access never disturbs the
datapath's own reads, and a read during a pass is harmless. A table write
lands in the next free cycle, so a write during a pass changes that
sub-band's results: tables must be changed only between sub-bands. Since
``busy`` can rise with the next own beat just after software has read it,
software changes tables as follows: write ``CTRL.enable`` = 0, read
``STATUS`` until ``busy`` is 0, write the tables, then write
``CTRL.enable`` = 1. With ``enable`` at 0 no beat enters the banks, so
``busy`` stays 0. If ``busy`` stays 1 with ``phase`` 0, a partial load is
waiting, and a table change then leaves that sub-band's results undefined.

Clocks, resets and modes
------------------------

Resets
~~~~~~

``rst_n`` (``clk`` domain) and ``cfg_rst_n`` (``cfg_clk`` domain) are active
low and asynchronous. Each passes through a synchronizer of its own for
assertion and release alike, and the logic behind it resets synchronously.
Datapath registers have no reset. SRAM contents survive every reset.

Timeline of ``rst_n`` asserted before clock edge ``E0`` (``cfg_rst_n`` alike
on ``cfg_clk``):

=======  ==============================================================
edge     effect
=======  ==============================================================
E0       first synchronizer stage samples 0
E1       second stage 0: the port reset is asserted
E2       handshake outputs (``sb_in_ready``, ``sb_out_valid``, ``pk_valid``;
         ``cfg_in_ack``, ``cfg_out_req``) are 0 after this edge
E3       the rest of the domain is in reset after this edge
=======  ==============================================================

No transfer is accepted at E3 or later while the reset lasts: a port's
handshake output is already 0 in the cycle before E3. Release follows the
same chain, and the handshake registers are held while either stage is
low, so with ``rst_n`` rising before edge R0 the handshake outputs and the
rest of the domain both leave reset at R2. A transfer offered in the first
cycle after R2 completes normally: ``sb_in_ready`` is 1 in that cycle, so a
beat offered then is taken at the next edge.

The minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``cfg_clk``
cycles for ``cfg_rst_n``.

A reset of one domain alone:

* ``rst_n``: registers return to their reset values, the sub-band in
  process, the peak list, the tag queue and beats held in the stream port
  are lost, and the table staging register is cleared for accesses
  requested after the reset. A local register access in flight at E3 is
  acknowledged during the reset or after release, and a write may be
  applied twice, which is harmless. A write whose ``cfg_in_ack`` rises
  after E3 holds in ``clk`` from before ``cfg_in_ack`` rises: a register
  holds the written value and a staging part stands. A write whose
  ``cfg_in_ack`` rose before E3 is undone, or
  holds if it rose less than three ``clk`` cycles before E3. A part 3 write
  requested before E3 stores the parts written before it, and one requested
  after E3 and the next rising ``cfg_clk`` edge finds them cleared. A read
  returns the value from before or after the reset.
* ``cfg_rst_n``: the register port chain clears; an access in flight is
  abandoned, and the ``clk`` side drops its acknowledge once it sees the
  request low. Processing goes on. The ``clk`` side finishes the abandoned
  access first, so the next local access may wait up to the longest table
  wait (Table access) and 8 ``clk`` cycles more.

Modes
~~~~~

``func``: ``scan_en`` = 0. ``shift``: ``scan_en`` = 1, both clocks at 10 ns.
Scan is full, with sixteen chains (``scan_in[15:0]`` to ``scan_out[15:0]``),
fifteen on ``clk`` and one on ``cfg_clk``, inserted after synthesis. In the
RTL ``scan_out`` is tied to 0.

Clock gates
~~~~~~~~~~~

Each unit (lanes, apodizer, spectral stage and detector, interpolator) has an
ICG behind a wrapper. Its test enable is ``scan_en``, and the domain's reset
is ORed into its enable, so a gated unit sees its reset.
