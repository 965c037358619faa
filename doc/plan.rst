Maringa-CEQ specification
=========================

Maringa-CEQ is the chip-level MMSE equalizer of the HSDPA handset modem. It
takes both receive antennas at two samples per chip, equalizes every chip
twice and hands cancelled chips to the demodulator. The first pass feeds a
despreader whose decisions are respread, convolved with the channel estimate
and subtracted from the buffered samples, so that the second pass equalizes
cleaned samples. The respread decision of each chip, scaled by the gain that
the second pass applies to it, is added back to the second pass's result, so
the output carries the data codes with the interference of the other chips
removed.

The block is one flat level, ``maringa_ceq``, in IHP SG13G2 with six
single-port SRAMs, closed at 138.24 MHz at the slow corner (1.08 V, 125 C).
This document is the specification that the RTL, the reference model and the
testbench follow. Every number that verification needs is stated here once.
The port and register view is in the interface notes, and the chip-level
integration view in the integration notes.

The downlink model, the slot and pilot structure and the covariance and
channel estimation that feed the LMMSE chip equalizer follow "Rapid
Industrial Prototyping and SoC Design of 3G/4G Wireless Systems Using an
HLS Methodology" (sections 2.1, 3.2.2 and 3.3). The prototyping method of
that paper and of "High-level Design Tools for Complex DSP Applications" is
background only. The fixed-point formats, the covariance at the phase of
each tap, the Gauss-Seidel solver and the cancellation stages below are this design's own.


Rates and numbering
-------------------

The core clock ``clk_core`` runs at 36 times the chip rate of 3.84 Mchip/s
(138.24 MHz, 7.2338 ns). Every chip therefore has a slot of 36 core cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Chips
     - Core cycles
   * - chip slot
     - 1
     - 36
   * - symbol (SF16)
     - 16
     - 576
   * - block
     - 256
     - 9,216
   * - slot of the air interface
     - 2,560 (ten blocks)
     - 92,160
   * - radio frame
     - 38,400 (150 blocks)
     - 1,382,400

Chips are numbered from the start of block 0. The absolute chip number
``K = 256 n + c`` names chip ``c`` (0 to 255) of block ``n``. Block 0 starts
at the even sample of a frame's chip 0 (see `Start of operation`_), so the
frame chip is ``f = K mod 38400``, the symbol is ``floor(f / 16)`` and the
slot of the frame is ``floor(f / 2560)``. Block boundaries fall on frame
boundaries every 150 blocks, and symbols never straddle a block.


Number formats and rounding
---------------------------

All arithmetic is two's complement. A complex value has an I part and a Q
part of the same width. Rounding and saturation are used in these forms, and
every place below names its form and its width.

.. list-table::
   :header-rows: 1

   * - Operation
     - Definition
   * - ``rnd(v, n)``
     - round half-up by ``n`` bits: ``floor((v + 2^(n-1)) / 2^n)``; ``rnd(v, 0) = v``
   * - ``sat(v, w)``
     - clamp ``v`` to ``[-2^(w-1), 2^(w-1) - 1]``
   * - ``wrap(v, w)``
     - ``v`` modulo ``2^w``, read back as a signed ``w``-bit value
   * - complex product ``a * b``
     - ``I = aI bI - aQ bQ``, ``Q = aI bQ + aQ bI``, exact
   * - ``conj(a)``
     - ``(aI, -aQ)``

Rounding and saturation act on I and Q separately. ``floor`` is toward minus
infinity, which is an arithmetic right shift after the offset is added.


Sample input and chip buffer
----------------------------

The front end delivers one 32-bit word per half-chip on ``smp_data`` with
``smp_valid``, with no backpressure. A word holds one sample instant for both
antennas as signed 8-bit values.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - antenna 0, I
   * - [15:8]
     - antenna 0, Q
   * - [23:16]
     - antenna 1, I
   * - [31:24]
     - antenna 1, Q

``smp_frame`` is high with the word that carries the even sample of frame chip
0. Words alternate even and odd samples. The even sample of chip ``K`` is the
first word after the odd sample of chip ``K - 1``. A flagged word always
starts a new chip, so the pairing is set again at each flag.

The input register pairs the two phases of a chip and writes one word for
each antenna into the chip buffer. Chip buffer word format (one chip of one
antenna):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - even sample, I
   * - [15:8]
     - even sample, Q
   * - [23:16]
     - odd sample, I
   * - [31:24]
     - odd sample, Q

Block ``n`` is written to bank ``n mod 2`` at address ``c``. Bank 0 is
``u_cbuf_a0_b0`` and ``u_cbuf_a1_b0``, bank 1 is ``u_cbuf_a0_b1`` and
``u_cbuf_a1_b1``. A chip is complete once its odd sample has been written.

The samples of chip ``K`` are named ``x_s[K]`` with ``s = 2 a + p`` for antenna
``a`` and phase ``p`` (0 even, 1 odd), so ``s`` runs from 0 to 3. The half-chip
stream of antenna ``a`` is ``x_a(2K + p) = x_(2a+p)[K]``.


Scrambling code and pilot
-------------------------

The downlink scrambling code is the complex code of 3GPP TS 25.213 section
5.2.2, with code number ``N`` (0 to 8191) set over the ring. It is built from
the x and y m-sequences of that section, takes chip ``f`` of the frame for
``f`` from 0 to 38,399 and restarts at every frame.

``zI(f) = x((f + N) mod 262143) xor y(f)`` and
``zQ(f) = x((f + N + 131072) mod 262143) xor y((f + 131072) mod 262143)``.
A bit of 0 reads as +1 and a bit of 1 as -1, giving ``ZI(f)`` and ``ZQ(f)``, and
the code is ``S(f) = ZI(f) + j ZQ(f)``.

The RTL keeps the x and y registers and forms the shifted sequences from tap
masks. The model computes both sequences directly from the recurrences of
the standard, so the masks are checked against the definition.

The CPICH carries the symbol ``(1 + j)`` on channelization code 0. Its chip is
``(1 + j) S(f)``, which is always one of ``2, 2j, -2, -2j``. The estimator
correlates with the unit pilot ``q(f) = (1 + j) S(f) / 2``:

.. list-table::
   :header-rows: 1

   * - ``ZI``
     - ``ZQ``
     - ``q``
   * - +1
     - +1
     - ``j``
   * - +1
     - -1
     - ``1``
   * - -1
     - +1
     - ``-1``
   * - -1
     - -1
     - ``-j``

Multiplying a sample by ``conj(q)`` is therefore a rotation by a multiple of
90 degrees, with no multiplier.


Estimator
---------

The estimator sweeps a completed block from its bank during the next block
and accumulates two sums: the channel taps (correlation with the pilot) and
the covariance lags (correlation of the four sample streams with each other
at chip lags). Sums are taken inside the block only, so a product with a
sample outside chips 0 to 255 of the block is left out.

Channel taps. For each sample ``s`` and tap ``o`` from 0 to 15, block ``n``
gives

``Hb[s][o] = sum over c of  x_s[256n + c - 8 + o] * conj(q(f(256n + c)))``

over every ``c`` in 0 to 255 with ``0 <= c - 8 + o <= 255``. Each product is a
rotated sample, so ``|HbI|`` and ``|HbQ|`` stay within ``2^15``. Tap ``o``
measures the path that reaches sample chip ``K - 8 + o`` from chip ``K``, so a
single path with no delay appears at ``o = 8``.

Covariance lags. The four samples of a chip (``s = 2a + p``) form four chip-rate
streams, and the equalizer's 64 taps take each stream at 16 chip delays. The
lag ``d`` (0 to 15 chips) of stream ``s`` against stream ``r`` is

``Rb[d][s][r] = sat( sum over c of  x_s[256n + c] * conj(x_r[256n + c + d]), 24 )``

over every ``c`` in 0 to 255 with ``c + d <= 255``. Each product is exact (at
most ``2^15`` in magnitude), so the sum reaches ``2^23`` only when every product
is full-scale, where the saturation takes off one unit. These are the lags at
the phase of each tap, and every lag that the 64-tap system uses. At ``d = 0``
the word for ``s > r`` is the conjugate of the word for ``r > s`` and is not
kept, so 250 lag words remain, at word ``w = 16 d + 4 s + r``:

.. list-table::
   :header-rows: 1

   * - Lag word ``w``
     - Sum
   * - ``16 d + 4 s + r``, ``d`` from 1 to 15, every ``s`` and ``r``
     - ``Rb[d][s][r]``
   * - ``4 s + r`` with ``s <= r``
     - ``Rb[0][s][r]``
   * - 4, 8, 9, 12, 13 and 14
     - not used

The matrix that the solver builds from these sums (see `Solver`_) is the Gram
matrix of the equalizer's 64 inputs over the block, so it is positive
semidefinite before rounding, for paths at any half-chip delay.

Slot sums. A block's lag words are rounded by 4 bits, ``rnd(Rb, 4)``, which
puts a full-scale block at ``2^19``, and its channel taps are used as they are.
Rounding the sum once rather than each product keeps the rounding bias of
the half-up rule to half a unit a block. The estimates are

.. list-table::
   :header-rows: 1

   * - Estimate
     - Blocks
   * - block 0
     - 0 alone
   * - slot 0
     - 2 to 9
   * - slot ``s > 0``
     - ``10s + 4`` to ``10s + 9``

The blocks between them are not swept, because the estimate memory holds the
estimate that the solver is reading until that solve has ended (see
`Solver`_). The 24-bit sums cannot overflow: slot 0 reaches ``8 x 2^19 =
4,194,304`` for a lag and ``8 x 2^15`` for a tap, against ``2^23 - 1``.

Sweeps. The estimator sweeps 25 times over a block, one chip of both
antennas per cycle that the chip buffer grants it, with ten complex 8 by 8
multipliers. Each sweep takes ten of the 250 lag words, and sweeps 0 to 15
also take the four channel taps ``o = i`` of the four samples:

.. list-table::
   :header-rows: 1

   * - Sweep ``i``
     - Lag words
     - Channel taps
   * - 0
     - the ten lag-0 words 0, 1, 2, 3, 5, 6, 7, 10, 11 and 15
     - ``o = 0``
   * - 1 to 15
     - ``10i + 6`` to ``10i + 15``
     - ``o = i``
   * - 16 to 24
     - ``10i + 6`` to ``10i + 15``
     - none

The sample window below holds the earlier factor of every lag product. At
the end of each sweep the estimator adds its sums into the estimate memory
by read-modify-write, and the first block of an estimate writes its sums
without reading. Each sum is exact, and its only rounding is the one of the
block's lag word at that write, so which sweep and which multiplier take a
word does not change its value.

Sample window. The chip that arrives from the chip buffer is kept in 64 scan
flops, because every product and every channel tap takes it. The chips
before it are kept in a latch array, ``u_estimator.u_lags.u_window``, of 16
words by 48 bits (see `Latch arrays`_). The lag words ``4u`` to ``4u + 3`` form
group ``u``, and for the products of chip ``c`` the group takes sample
``s = u mod 4`` of chip ``c - d`` with ``d = floor(u / 4)``. Sweep ``i`` from 1 on
takes words from three groups, ``u0 = floor((10i + 6) / 4)`` to ``u0 + 2``, all of
them at a delay ``d`` from 1 to 15. The delays of these groups differ by at most
one, and the window delay is the smallest, ``e = floor(u0 / 4)``. Each word
holds three fields of 16 bits, I in the low byte:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Group, ``i`` odd
     - Group, ``i`` even
   * - 0
     - ``[15:0]``
     - ``u0 + 1``
     - ``u0 + 1``
   * - 1
     - ``[31:16]``
     - ``u0``
     - ``u0 + 2``
   * - 2
     - ``[47:32]``
     - ``u0 + 2`` (its words ``r`` = 0 and 1)
     - ``u0`` (its words ``r`` = 2 and 3)

Sweep 0 takes only lag-0 words, whose factors both come from the arriving
chip, so it does not use the window, and its references are zero.

.. list-table::
   :header-rows: 1

   * - Access
     - Cycle
     - Word and data
   * - write
     - the cycle in which chip ``c`` of the sweep arrives
     - word ``c mod 16`` (the write pointer is the chip index). A field takes
       the sample of its group from chip ``c`` for a group at delay ``e``, and
       from chip ``c - 1``, which is still in the flops, for a group at delay
       ``e + 1``
   * - read
     - the same cycle
     - word ``(c - e) mod 16``, registered at the end of the cycle in the three
       reference registers. A reference is zero in sweep 0, when ``c`` is less
       than its group's delay, and in every cycle without a chip

The read in the cycle of chip ``c`` names the word written for chip ``c - e``,
at least one cycle earlier because ``e`` is at least 1, so it sees that word
as written. It never names the word written in the same cycle, because ``e``
is at most 15, so the order of a read and a write in one cycle does not
matter. The read starts at a latch that opens at the falling edge, so the
16-to-1 select and the zero gate in front of the reference registers have
half a period.

The core reset clears the window and the arriving-chip flops. A start, a
stop and a new sweep leave them as they are. A reference that would come
from before chip 0 of the sweep is zero, so no word of an earlier sweep or
run is used, and the window fills again over the first chips of every
sweep. In capture cycles, a cycle with a chip arriving writes word
``c mod 16`` through the staging flops, and a later cycle whose chip index
is ``c + e`` reads it into the reference registers, which are scan flops.
With ``e = 1`` (sweeps 1 and 2) the two capture pulses of `Latch arrays`_
test a word. A sweep with a larger ``e`` needs ``e + 1`` pulses with a chip in
each, and ``c`` must be at least ``e + 1`` so that the zero rule passes both
fields.

Timing. The chip buffer grants the estimator every read cycle that the two
passes leave, 34 of every 36 cycles on average outside a load. While chip
steps run back to back after a stall, one read comes every 16 cycles at four
lanes, so the estimator gets no fewer than 15 of every 16 cycles. The
specification's bound, which the testbench checks with both passes running,
is that the last write of a block's sums comes at most 8,192 cycles after
the writer completed the block. The solver's bounds (see `Solver`_) and the
first load point follow from it. The 25 sweeps of 256 chips are 6,400 reads,
6,777 cycles at 34 of 36, and each sweep adds about 23 cycles for its load,
the pilot's lead, the pipeline and the read-modify-write, so a block's sweeps
end within about 7,340 cycles (7,341 in ``tests/run_estimator.sh`` at exactly
34 of 36), 850 inside the bound. At the floor of 15 of 16 the reads take
6,827 cycles and the sweeps about 7,390, 800 inside the bound, and
``tests/run_estimator.sh`` also denies grants beyond the specification and
still ends within 7,740. The multiplier count is the smallest that
meets it: nine multipliers would need 28 sweeps, 7,590 cycles of reads and
about 8,230 in all.


Estimate memory
---------------

``u_est_ram`` (256 x 48) holds the lag words of one estimate, lag word ``w`` at
address ``w``. Word ``[23:0]`` is I and ``[47:24]`` is Q. The channel taps of the
estimate are kept in the decision memory (see `Decision memory`_), because
the 250 lag words and 64 taps do not fit 256 words.


Decision memory
---------------

``u_dec_ram`` (256 x 32) holds the code sums of the despreader, the channel
file of the last accepted solve and the channel taps of the estimate.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0 to 63
     - code sum ``cs[K]`` at ``K mod 64``, I in [5:0] and Q in [11:6], upper bits zero
   * - 64 to 127
     - channel file ``g[i]`` at ``64 + i``, I in [11:0] and Q in [23:12], upper bits zero
   * - 128 to 191
     - I of channel tap ``H[s][o]`` at ``128 + 16 s + o``, in [23:0], upper bits zero
   * - 192 to 255
     - Q of channel tap ``H[s][o]`` at ``192 + 16 s + o``, in [23:0], upper bits zero

The regenerator reads each code sum once, ``cs[j + 8]`` for pass-2 chip ``j``,
and keeps the last 16 in flops. Pass 1 is then at chip ``j + 64``, so the
despreader has written at most chip ``j + 63``. The span is 56 chips, so 64
words never overwrite a code sum that is still needed.

The channel file is written when a solve is accepted and read by the load,
so it survives the next estimate's first taps, which are written before a
late load point can come. Requests meet on this memory in a fixed order:
the regenerator's read (one a chip) first, the load's reads of the channel
file second, the despreader's write (16 a symbol) third, then the solver's
tap reads and channel-file writes, then the estimator's tap
read-modify-writes. The chip pipeline is stalled during a load, so the
load's 64 reads take 64 consecutive cycles. A despreader write that is not
granted waits in its register for the next free cycle, and a symbol's 16
writes end long before the next symbol is sliced.


Solver
------

The solver finds the MMSE weights from a finished estimate by Gauss-Seidel
sweeps on the 64-tap Hermitian system ``A w = h``. It reads the estimate in
place, and the estimator sweeps no block until the solve has ended.

Unknowns. The 64 taps are numbered ``i = 32 a + 2 o + p`` as in the
equalizer: antenna ``a``, chip tap ``o`` and phase ``p``, so tap ``i`` belongs to
stream ``s = 2a + p``. The right-hand side is ``h[i] = nrm(H[s][o])``.

Normalization. The largest diagonal term is ``D``, the largest I part of lag
words 0, 5, 10 and 15 (``Rb[0][s][s]``). If ``D <= 0`` the solve fails (see
below). Otherwise the block exponent is ``E = msb(D) - 14``, where ``msb`` is
the index of the highest set bit, so that ``D`` scales into ``[2^14, 2^15)``.
Every estimate value ``v`` that the solver uses, I and Q, is normalized as

``nrm(v) = sat(rnd(v, E), 16)`` for ``E >= 0``, and ``nrm(v) = sat(v * 2^(-E), 16)``
for ``E < 0``.

This makes estimates of 256, 1,536 and 2,048 chips solve alike.

Matrix. With ``R[d][s][r]`` the normalized lag words, the entry for row
``(s, o)`` and column ``(r, o')`` is ``A = L(s, r, o' - o)``, with the chip lag
``m = o' - o`` from -15 to 15:

.. list-table::
   :header-rows: 1

   * - Lag
     - ``L(s, r, m)``
   * - ``m > 0``
     - ``R[m][s][r]`` (word ``16 m + 4 s + r``)
   * - ``m < 0``
     - ``conj(R[-m][r][s])`` (word ``16 (-m) + 4 r + s``)
   * - ``m = 0``, ``s <= r``
     - ``R[0][s][r]`` (word ``4 s + r``)
   * - ``m = 0``, ``s > r``
     - ``conj(R[0][r][s])`` (word ``4 r + s``)

``A`` is Hermitian by construction, and every entry is used.

Diagonal loading. ``Dn = nrm(D)`` and the load is ``Ld = rnd(Dn * L, 8)``,
where ``L`` (0 to 255) is the ring's loading field. The diagonal of stream
``s`` is ``d_s = max(I of R[0][s][s] + Ld, 4096)``, which lies below ``2^16``. The
floor keeps a weak or silent stream from blowing up its taps, and bounds
the reciprocal ``r_s = floor(2^29 / d_s)`` to 18 bits unsigned.

First-weights taps. Before the solve on the block-0 estimate, every
normalized tap whose larger part is small is set to zero, in the right-hand
side and so in the channel file. The size of a tap is
``mag[i] = max(|hI[i]|, |hQ[i]|) + floor(min(|hI[i]|, |hQ[i]|) / 2)``, which varies
by less than 12% with the carrier phase, ``T`` is the largest ``mag[i]``, and
tap ``i`` becomes 0 when ``16 mag[i] < 6 T``. A 256-chip estimate
leaves an error in every tap of about half the channel's own energy, and
most of it lies in taps where the channel has no path (see `Known
limitations`_). Slot solves use every tap as it is.

Iteration. The iterate ``w[i]`` is 16-bit with 13 fractional bits, kept from
solve to solve and cleared by reset and by a failed solve. A sweep takes the
rows in pairs, stream by stream: for ``s = 0`` to 3 and
``o0 = 0, 2, ... 14``, the rows ``(s, o0)`` and ``(s, o0 + 1)``. A lag word read
serves both rows of a pair, row ``(s, o0)`` at column ``o' = o0 + m`` and row
``(s, o0 + 1)`` at column ``o' = o0 + 1 + m``. For each pair:

#. ``acc0 = h[(s, o0)]`` and ``acc1 = h[(s, o0 + 1)]``, sign-extended to 24 bits.
#. For ``r = s + 1``, ``s + 2``, ``s + 3`` (mod 4) and then ``r = s``, and within each
   for ``m`` from ``-o0 - 1`` to ``15 - o0`` in increasing order, read ``L(s, r, m)``.
   Each row whose column ``(r, o')`` has ``o'`` in 0 to 15 and is not its own
   diagonal takes the term ``acc = sat(acc - rnd(L(s, r, m) * w[(r, o')], 13), 24)``,
   with the complex product exact before rounding. Row ``(s, o0 + 1)`` leaves
   out its term for column ``(s, o0)`` (``r = s``, ``m = -1``).
#. ``w[(s, o0)] = sat(rnd(acc0 * r_s, 16), 16)``, I and Q alike.
#. Row ``(s, o0 + 1)`` takes its term for column ``(s, o0)`` with the new value,
   and ``w[(s, o0 + 1)] = sat(rnd(acc1 * r_s, 16), 16)``.

Every column taken before a row in this order holds this sweep's value and
every other column the previous one, so this is Gauss-Seidel. If either part
of a ``w`` saturates, or a normalized tap ``h[i]`` saturates (a weak block whose
pilot stands far above its lag sums), the solve is marked saturated.

Iterate storage. The iterate is held in the latch array ``u_solver.u_iterate``
(see `Latch arrays`_), 64 words of 32 bits with ``w[i]`` in word ``i``, I in
bits 15 to 0 and Q in bits 31 to 16. The solver's pipeline never holds. An
operation issued in cycle ``c`` (its slot of the pair's frame) addresses the
iterate in cycle ``c + 4``, with its column (or the gain count, or the load
index), and the register ``iterate_word`` takes the select's output at the
end of that cycle, with no other gate in between. The operand sums and the
coefficient rounding are formed from ``iterate_word`` in cycle ``c + 5``, and
a row end is requested in cycle ``c + 8``. A read gives every word requested
before its own cycle, so each word that an operation reads must be requested
at least one cycle before the operation addresses it. The pair schedule does
this with no cycle to spare at one point. A pair's row ends are issued in
the next pair's frame of 71 slots, row ``(s, o0)``'s end in slot 3 and row
``(s, o0 + 1)``'s in slot 13, and row ``(s, o0 + 1)``'s last term in slot 8,
so that term addresses ``w[(s, o0)]`` in the cycle after the row end is
requested (cycles 12 and 11 from the frame's slot 0). The 68 terms of a
pair fill the other slots in the order of `Iteration`, each reading one word
of the iterate. The earliest term that reads the previous pair's second row
end is in slot 52, at a change of stream or sweep (group ``r = s + 3``), and
addresses it 35 cycles after it is requested. The previous pair's first row
end is read from slot 51 on, 44 cycles after its request. After the last pair the solver waits until its pipeline is empty
before it takes the gain terms or finishes, so the gain terms, the load
stream and the clear of a failed solve all follow the last row end, and a
stop drops the operations in flight. The assertion ``a_word_settled``
checks in every simulation that no word is requested or cleared in the
cycle that an operation addresses it, which is exactly the condition for
reading the same words as a read one cycle later. Whether each word read is
the one that the Gauss-Seidel order needs rests on the schedule above and is
checked against the model at every row end. A schedule with the last term
in slot 7 fails the assertion. Release 1.3 addressed the array a cycle
later, in cycle ``c + 5``, and formed the operand sums in the half period
after the select (finding LA-2). Both read the same words, and the read
moved a cycle earlier only so that the select alone takes the half period
after the latches open (see `Duty cycle`_). The core reset clears every word
at once, and the start of a run and a failed solve clear them through the
array's ``clear``.

A solve on the block-0 estimate runs 3 sweeps. A solve on a slot estimate
runs the ring's sweep count ``S`` (1 to 12; 0 reads as 1 and values above 12 as
12). A sweep reads the 2,176 lag words that its terms need from ``u_est_ram``,
one a cycle, and the 64 taps from ``u_dec_ram``, and takes about 2,300
cycles. The specification's
bounds, which the testbench checks, are that a solve ends at most 3,000
cycles a sweep and 512 more after the last write of its estimate, and the
block-0 solve within one block (9,216 cycles) of it. With the estimator's
bound, the block-0 solve then ends 26,624 cycles after block 0 began at the
latest, before the first load point (27,396) and before block 2 is swept,
and a 12-sweep solve of slot ``s`` ends at most 7,840 cycles into block
``10s + 14``, before that block, the first of the next estimate, is swept in
block ``10s + 15``.

Result. A solve that did not fail or saturate gives the coefficient file and
the channel file for the next load:

``v[i] = sat(conj(sat(rnd(w[i], 3), 12)), 12)`` (12-bit, 10 fractional bits; the
outer saturation turns a Q part of -2048 into 2047)

``g[i] = sat(rnd(h[i], 4), 12)`` (normalized channel tap, 12-bit)

The solver writes the channel file to ``u_dec_ram`` once the solve is
accepted, and the load reads it from there.

A failed or saturated solve sets the solver-saturation status bit, clears the
iterate and leaves the previous weights in the lanes. Once the run has loaded
weights, its load point passes with no load. Before that, the passes stop
instead (see `First weights`_).


Equalizer
---------

Each pass computes, for output chip ``K``,

``y[K] = wrap( sum over s, o of  v[s][o] * xe_s[K - 8 + o], 24 )``

where ``v[s][o]`` is coefficient ``i = 32 a + 2 o + p`` for ``s = 2a + p``, and
``xe`` is the raw sample in pass 1 and the cleaned sample in pass 2. Each
product is exact (8 by 12 bits), and the accumulation wraps at 24 bits, so
the order of the additions does not matter. The weights keep ``|y|`` well
below ``2^23``.

The lanes work in transposed form. For every broadcast of sample chip ``j``
(four samples), the 64 products ``v[s][15 - q] * xe_s[j]`` are taken in order of
the output chip ``K = j - 7 + q`` (``q`` from 0, the oldest, to 15) and then of
the sample ``s``, so the product index is ``4q + s``. With ``LANES`` lanes, lane
``l`` takes products ``l R`` to ``l R + R - 1`` with ``R = ceil(64 / LANES)``, and
keeps those coefficients and the partial sums of those output chips. After
the broadcast, the partial sums move one output chip toward lane 0, and the
output chip ``K = j - 7`` leaves lane 0 complete. An output chip split
between two lanes is added together at that move. A broadcast takes ``R``
cycles, so a chip step (one pass-1 and one pass-2 broadcast) takes ``2R``
cycles: 32, 26 and 22 at 4, 5 and 6 lanes.

Pass 1 output. ``y1r[K] = sat(rnd(y1[K], 5), 10)`` goes to the despreader.

Coefficients in force. A load changes the coefficients between two chip
steps. Each product uses the coefficients in force at its broadcast, so the
15 output chips in flight at a load mix both sets. The model follows this
exactly.


Despreader
----------

The despreader takes the pass-1 chips of each symbol (frame chips ``16m`` to
``16m + 15``), descrambles them, takes a 16-point Walsh-Hadamard transform and
slices codes 1 to 15.

#. Descramble: ``z[K] = y1r[K] * conj(S(f))``, exact (12 bits).
#. Transform: ``Z[k] = sum over i of  z[16m + i] * C16k(i)`` for ``k`` from 0 to 15,
   where ``C16k`` is the OVSF code of TS 25.213 section 4.3.1.3 with spreading
   factor 16 and index ``k``, as +1 and -1 (``C(2n,2k) = (C(n,k), C(n,k))`` and
   ``C(2n,2k+1) = (C(n,k), -C(n,k))``). Exact (16 bits).
#. Slice codes 1 to 15: ``d_k = sgn(ZI[k]) + j sgn(ZQ[k])``, with ``sgn(0) = +1``.
   Code 0 carries the CPICH and the common channels and is not sliced.
#. Respread: ``b(i) = sum over k = 1..15 of  d_k C16k(i)``, at most 15 in
   magnitude, and rescramble: ``cs[16m + i] = b(i) * S(f(16m + i))``, at most 30
   in magnitude, kept as 6-bit I and Q.

The code sums ``cs[K]`` are written to ``u_dec_ram`` at address ``K mod 64``
(see `Decision memory`_).


Regenerator and cleaned samples
-------------------------------

The regenerator convolves the code sums with the channel file, applies the
slicer amplitude ``Amp`` (10-bit unsigned, from the ring) once, and subtracts
the result from each pass-2 sample on its way into the broadcast register:

``r_s[j] = sum over o of  g[s][o] * cs[j + 8 - o]`` (exact, within 24 bits)

``xc_s[j] = sat(x_s[j] - rnd(r_s[j] * Amp, 12), 8)``

where ``g[s][o]`` is channel tap ``i = 32a + 2o + p``. ``Amp`` is the value latched at the last load. A code sum of a chip that
no pass-1 output of the current run of passes produced reads as zero: chips
below 512, the first pass-1 output (see `Schedule`_), and, after a restart,
chips before the restart block.

Pass 2 sees the regenerated part of chip ``K`` through the equalizer, so it
removes ``G cs[K] Amp / 2^12`` from ``y2[K]``, where ``G`` is the gain of the
coefficient file to the channel file. The same amount is added back, so a
wrong decision cancels out of the output and only the transmitted chip
remains. At each
load the regenerator latches, with the channel file and ``Amp``, the gain word

``G = sum over i of  v[i] * g[i]`` (exact, within 30 bits)

``AG = sat(rnd(Amp * G, 10), 20)``

and hands the add-back of chip ``K`` to the output sum:

``u[K] = rnd(cs[K] * AG, 2)`` (exact product, within 24 bits).

At ``G = 2^14``, ``u[K]`` is ``4 Amp cs[K]``. ``G`` moves with the cell load and
the noise, and with the block exponent, since the channel file is scaled by
``2^-E``. A fixed add-back would return the part ``1 - G / 2^14`` of each wrong
decision to the output. ``AG`` is 0 after reset and at a start.

The channel file changes with the coefficient file, between the same two chip
steps. A cleaned sample uses the channel file in force at its broadcast.

Channel file
~~~~~~~~~~~~

The regenerator keeps the channel file in latch arrays (see `Latch arrays`_),
one array for each of its complex multipliers. At four lanes it has two
multipliers and two arrays of 32 words by 24 bits, one for each sample
phase. A word holds I in [11:0] and Q in [23:12], as ``ld_chan`` delivers it.

.. list-table::
   :header-rows: 1

   * - Array
     - Words by bits
     - Word ``k`` holds
   * - ``u_regenerator.g_array[0].u_channel``
     - 32 by 24
     - tap ``i = 2k``, so word ``16a + o`` is ``g[2a][o]``
   * - ``u_regenerator.g_array[1].u_channel``
     - 32 by 24
     - tap ``i = 2k + 1``, so word ``16a + o`` is ``g[2a + 1][o]``

At five and six lanes a chip step is too short for two multipliers, so the
regenerator has four arrays of 16 words, and array ``c`` holds tap
``i = 4k + c`` in word ``k``. The rest of this section gives the four-lane
figures.

The load writes the file. The cycle that presents tap ``i`` (``ld_valid`` with
``ld_index`` equal to ``i``) is a write request to array ``i mod 2`` at word
``floor(i / 2)``, so each array takes a request in every other cycle of the
64-cycle load. The request is staged and the word is written in the low half
of the next cycle, so the last tap is in place one cycle after the load ends.
Writes do not wait on the stall, which holds the chip pipeline through every
load.

A convolution reads the file. It takes 32 cycles, and in its cycle ``n`` the
read pointer is ``n``, both arrays are read at word ``n``, and the two words are
registered at the end of that cycle in the head registers (two by 24 scan
flops), together with the code sum of the same tap. The multipliers work
from those registers in the next cycle. A stall holds the pointer and the
head registers with the rest of the convolution. Because a latch read starts
at the falling clock edge, the 32-to-1 select feeds the head registers
directly and nothing else lies between them.

A read of a word in the cycle of its write request returns the old word, and
a read in any later cycle returns the new one, as a flop would. In operation
a read never meets a write. Loads come only while the regenerator is idle,
which an assertion in the RTL checks, and the first read after a load comes
at least five cycles after the load's last request, because a convolution
waits four cycles for its newest code sum.

The core reset clears every word, the staging registers and the head
registers, so the file reads zero until the first load. A start, a flush and
an overrun leave the file as it is. A flush can cut a convolution at any
cycle, and the next convolution starts its pointer at word 0 again, so
nothing has to be put back. A restart after an overrun uses the file in
force, as an uninterrupted run would. After a start, the first cleaned
sample comes after the run's first load, so no tap of an earlier run is
used. A stop that cuts a load short leaves a mix of old and new taps, which
the next run's first load replaces in the same way.

The staging registers, the read pointer and the head registers are scan
flops on the chains, so the two capture pulses of a latch test (see `Latch
arrays`_) stage a write from the load registers with the first pulse and
take the word at the pointer into the head registers with the second. The
head registers load through the convolution's clock gate, so the pattern
also shifts in a running convolution (``select_on`` set).


Output
------

``chip_data[K] = sat(rnd(wrap(y2[K] + u[K], 24), 5), 10)``, I in [9:0] and Q in
[19:10]. The output FIFO at the east edge holds four chips. A chip transfers
in a cycle where ``chip_valid`` and ``chip_ready`` are both high, and the FIFO
advances in that same cycle. Only the FIFO's write side is in the stall, so it
drains while the chip pipeline is frozen.

The first output chip is chip 512 (block 2, chip 0), and output chips follow
in order with no gap. Chips that an overrun drops leave as zero (see
`Overrun and restart`_), and so do the chips before the first weights (see
`First weights`_).


Schedule
--------

Every schedule point is fixed in blocks and chips, so the model follows it
without cycle timing.

.. list-table::
   :header-rows: 1

   * - Event
     - When
   * - writer fills block ``n``
     - during block ``n``, into bank ``n mod 2``
   * - estimator sweeps block ``n``
     - during block ``n + 1``, from bank ``n mod 2``
   * - first solve, on block 0 alone
     - starts when block 0 is estimated, ends within one block
   * - slot ``s`` solve
     - starts when block ``10s + 9`` is estimated, ends before block
       ``10s + 14`` is swept
   * - first load
     - before the chip step of chip 504 (pass 1 of block 2)
   * - slot ``s`` load
     - before the chip step of chip ``256 (10s + 15) - 8``
   * - chip step ``j``
     - once the writer has completed chip ``j + 256``
   * - pass 1 of chip step ``j``
     - broadcast of chip ``j`` from chip 504 on
   * - pass 2 of chip step ``j``
     - broadcast of chip ``j - 64`` once that is 504 or more

Chip steps start at chip 504, so pass-1 outputs start at chip 512 and pass-2
broadcasts start at step 568. A load copies the 64 coefficients and the 64
channel taps into the lanes and the regenerator while the chip pipeline
stalls for 64 cycles. A solve that ends early waits for its load point. A load
point whose solve has not ended stalls the chip pipeline until it does.

The equalizer reads a chip of both antennas in one cycle for each broadcast.
Chip ``j`` lies in bank ``floor(j / 256) mod 2``. Because step ``j`` waits for
the writer to complete chip ``j + 256``, a pass-1 read never meets the word
being written, and a pass-2 read of the fill bank reads a word that the
writer reaches only 192 chips later.


Stall
-----

A single registered stall freezes the chip pipeline: read sequencing,
broadcast, lanes, regenerator and the output FIFO's write side. It is raised
by any of three registered conditions:

* the output FIFO cannot take the chips already in the pipeline and the next
  one (its fill level plus the chips in flight reaches four);
* the next chip step is a load point whose solve has not ended;
* pass 2 needs a code sum that the despreader has not yet written.

The stall is registered once more in a copy for each region (each lane, the
regenerator, the read sequencer and the output). Each copy reaches its
region's clock-gate enables and pipeline enables within one cycle. The
writer, estimator, solver, despreader and ring never stall, so every stall
clears: the solver and the despreader end two of the causes, and pass 2 waits
only on work on chips that pass 1 has already produced.

The input has no backpressure, so stalls must fit in the spare cycles. At
four lanes a chip step takes 32 of the 36 cycles of a chip slot, which leaves
four. A load stalls the chip pipeline for 71 cycles once per slot, its 64
transfers with their setup and hand-over. The first cleaned sample after it
also waits for the regenerator's first convolution on the new channel file,
whose reads begin at least five cycles after the load's last request. The
pipeline then stands 121 cycles behind the air at four lanes, 99 at five and
95 at six, and it recovers the 4, 10 and 14 spare cycles of each chip slot,
so in 31, 10 and 7 chips.


Overrun and restart
-------------------

If pass 2 falls so far behind that the writer would overwrite a chip that
pass 2 still needs (the writer reaches chip ``j2 + 512``, where ``j2`` is the
next pass-2 broadcast), the block sets the overrun status bit and stops both
passes. Let ``m`` be the block that the writer is filling at that moment.
Both passes restart at block ``m``: chip steps resume at chip ``256m - 8`` with
cleared partial sums, paced as usual, and pass 2 follows 64 chips behind
again. The chip count, the scrambling phase and the symbol alignment are kept.

The output carries a zero chip for every chip from the first that had not
entered the output FIFO up to chip ``256m + 15``, and the cancelled chips from chip
``256m + 16`` on. Those equal the chips of an uninterrupted run, because their
cleaned samples use only code sums of block ``m`` and later. Loads whose point
was skipped take place before the first chip step at or after it.


First weights
-------------

A run has weights once a solve that did not fail or saturate has been loaded
since its start, which is when the weights-loaded status bit rises. Until
then the lanes hold no usable coefficients, so the passes must not run.

If the solve of a load point fails or saturates while the run has no
weights, both passes stop as after an overrun, but the overrun bit stays low.
They restart at block ``m``, the block of the next load point (``m = 15``
after the first load point, then 25, 35 and so on). Chip steps resume at chip
``256m - 8``, where that load takes place first. The output carries a zero
chip for every chip from the first that had not entered the output FIFO (chip
512 at the first load point) up to chip ``256m + 15``, and the cancelled chips
from chip ``256m + 16`` on. If the next solve is rejected too, the same
happens at the following load point. The zero chips leave as fast as
``chip_ready`` takes them.

The reference model gives this as a rule on the output. If the solve of the
first load point is rejected and ``m`` is the block of the first accepted
load of the run, every output chip from 512 up to ``256m + 15`` is zero, and
later chips are those of the uninterrupted computation. With no accepted
solve every output chip is zero.


Start of operation
------------------

After reset the core idles with ``run`` low. A ring update with ``run`` set
reaches the core through the update toggle (see `Ring and configuration`_).
The core then presets its scrambling generator for code number ``N``, which
takes up to 8,192 cycles. Block 0 starts at the first word with both
``smp_valid`` and ``smp_frame`` high that the input register takes after
``run`` is set in the core and the preset has ended. Words before it are
ignored. A ring update with ``run`` cleared stops the core at once: the
writer, estimator, solver and chip pipeline return to idle, the output FIFO
empties to the demodulator, and the next start waits for a frame flag again.
A start keeps the chips that are still in the FIFO, and its fill level
holds back the new run's pass 2 until they have left.


Ring and configuration
----------------------

The ring is a 39-bit shift register on ``clk_ring``, daisy-chained from
``ring_in`` to ``ring_out``, with a 36-bit configuration shadow. Bit 0 of the
chain drives ``ring_out``.

.. list-table::
   :header-rows: 1

   * - Input high at a ``clk_ring`` edge
     - Action
   * - ``ring_capture``
     - the chain loads ``{status, shadow}``
   * - ``ring_shift`` (no capture)
     - the chain shifts toward bit 0, and ``ring_in`` enters bit 38
   * - ``ring_update``
     - the shadow loads chain bits [35:0] as they were before the edge, and
       the update toggle changes once the core is ready (see below)

The core uses ``N`` as it is at the start (the preset), ``L`` and ``S`` as they
are when each solve starts, and ``Amp`` as it is at each load, where the
regenerator latches it with the channel file. A copy with ``run`` still set
changes nothing else.

Capture wins over shift in the same edge. An update in the same edge as a
shift or capture takes the chain as it was before that edge.

.. list-table::
   :header-rows: 1

   * - Chain bits
     - Field
     - Reset value
   * - [0]
     - ``run``
     - 0
   * - [13:1]
     - scrambling code number ``N``
     - 0
   * - [21:14]
     - diagonal loading ``L`` (fraction ``L/256`` of the diagonal)
     - 32
   * - [25:22]
     - sweeps per slot solve ``S``
     - 4
   * - [35:26]
     - slicer amplitude ``Amp``
     - 256
   * - [36]
     - status: weights loaded
     - 0
   * - [37]
     - status: overrun
     - 0
   * - [38]
     - status: solver saturation
     - 0

The core hands a ready level back to the ring. It is high while the core is
out of reset, has taken the toggle's level after its reset and sees no ring
reset. The ring sees it through a two-flop synchronizer, which a ring-domain
copy of the core reset clears as soon as ``rst_core_n`` is asserted. An update
while the synchronized ready is low loads the shadow and stays pending, and
the toggle changes at the first ``clk_ring`` edge at which ready is high.
Updates while one is pending load the shadow again, and a single toggle change
follows. A ring reset clears a pending update.

The core sees the toggle through a two-flop synchronizer. When the toggle
differs from the level last seen, the core copies the shadow into a staging
register, and three core cycles later it applies the staged word to its
configuration, but only if its view of the ring reset stayed inactive in each
of those cycles. Otherwise the staged word is dropped. The staging capture
comes at most four core cycles (28.9 ns) after the ring edge that changed the
toggle, which is less than one ring period, and the shadow changes only at an
update. The copy is therefore taken from held data (a qualified crossing),
even when the next update follows a pending toggle change by one ring cycle.
Updates must be at least two ``clk_ring`` cycles apart.

Status returns by a toggle handshake. The core copies its three status bits
into a holding register and changes a status toggle. The ring sees the toggle
through a two-flop synchronizer, copies the holding register and returns the
toggle's level as an acknowledge, which the core sees through its own
synchronizer before it copies again. A capture therefore reads status at
most a few ring cycles old. Weights loaded is high once a load has taken
place since the preset of the last start ended. Overrun and solver saturation are sticky, and
every configuration copy in the core clears them.


Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop reset synchronizer (``rst_core_n`` for ``clk_core``,
``rst_ring_n`` for ``clk_ring``). In ``test_mode`` the synchronizers are
bypassed.

* A core reset alone clears the whole core, including its configuration copy,
  its run bit, status and the iterate. The core restarts only after a ring
  update with ``run`` set, and then at the next frame flag. No word is written
  and ``chip_valid`` stays low until then. An update made while the core is
  in reset, or just after, stays pending in the ring until the core is ready,
  and is then taken.
* A ring reset alone returns the chain, the shadow, the toggle and any pending
  update to their reset values and leaves the core running on its current
  configuration. The core takes the ring's reset as data through a two-flop
  synchronizer on its own clock, so no core flop is cleared by the ring reset
  directly. It drops a staged copy when the ring reset is seen within three
  cycles of the staging, so a ring reset near a copy, in either order, leaves
  the core on its previous word or on the complete new one, never on the
  defaults or a mix. An update less than about four core cycles before a ring
  reset can be lost.
* After either reset, the core takes the toggle's level as it sees it,
  without copying the shadow, before it raises its ready level. The ring
  changes the toggle only once it sees that level, so no update is lost to
  either reset.

No port accepts a transfer while the logic behind it is in reset: samples are
ignored and ``chip_valid`` is low while the core is in reset, the ring
neither shifts nor updates while the ring is in reset, and the core takes the
shadow only when it is ready.


Modes, scan and clock gating
----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 7.233 ns, ``clk_ring`` 33.333 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)

In both modes ``clk_core`` may be high for 45% to 55% of its period at the
block's pin (see `Duty cycle`_).

Every flop is a mux-D scan flop. There are eight chains on ``clk_core`` and
one on ``clk_ring`` (chain 8), balanced by flop count and stitched by
placement. No chain crosses a domain or ends on a synchronizer's first stage.
The scan ports stand in the RTL with ``scan_out`` tied low until the chains
are stitched. Clock gates are ``sg13g2_slgcp_1`` behind ``ceq_clock_gate``, with
their test enable on ``scan_en``. Besides the large arrays, the despreader, the
input, the output, the chip buffer, both memories' read registers and the
configuration copy clock their larger register groups that share one write enable
through a gate, and write it without the enable, because one gate costs less
than a hold on every bit. Registers whose bits each have an enable of their own
keep their holds.


Latch arrays
~~~~~~~~~~~~

Storage that is written a word at a time and read through a select is held
in latch arrays, ``ceq_latch_array`` (``WORDS`` by ``WIDTH``, ``WORDS`` a
power of two). A latch bit is ``sg13g2_dlhrq_1`` (27.2 um2 in the
typical-corner Liberty) where a scan flop is ``sg13g2_sdfrbpq_1`` (63.5 um2).
The coefficient files of the lanes stay in flops. Every flip-flop stays a scan
flop and on a chain, and only the array's own cells are latches.

The RTL describes each word as a plain latch, and synthesis maps every bit
to ``sg13g2_dlhrq_1`` with its reset pin tied off. The latch cell is not instantiated in
the RTL, because the testbench's Verilator build, which models a kit cell as
an event-driven process, ran about 13 times slower with the 4,608 cells in
place (526 s against about 40 s for the sign-off runs, on a loaded machine).
No flop samples on the falling edge, where a word opens, so a behavioural
latch and the cell agree in every simulator.

An array behaves exactly as a flop array with the same ports:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Write request (``clear``, ``write_enable``, ``write_address``, ``write_data``)
     - Read of the same word (``read_data`` at ``read_address``, combinational)
   * - ``t``
     - presented
     - old word
   * - ``t + 1``
     - staged and written in the low half of the cycle
     - new word, registered by the reader at the end of the cycle
   * - later
     - none
     - new word

``clear`` writes zero to every word, whatever ``write_data`` holds, and
takes precedence over a write presented in the same cycle: the staged data
loads zero on a clear. The core reset clears the staging register and holds
the staged clear on, so every word opens in each low half-cycle of the reset
and loads zero. A reset that begins while the clock is high has cleared every
word by the next rising edge, and one that begins while it is low by the edge
after that. The reset synchronizer holds the core reset for two clock cycles
after the port releases it, so each word reads zero after reset, as the flops
did. While the reset lasts no reader registers anything, so the half-cycle or
cycle that a word keeps its old value is not seen. The latches therefore need
no reset of their own. Synthesis, which keeps a latch's reset as logic in
front of its gate and data rather than as the cell's reset pin under the
register rules that sign-off's register match needs, has none to build.

The request is staged at the rising edge in scan flops: the clear, the
enable and the address load in every cycle, and the data through a clock
gate that opens on a request. Each word has its own ``ceq_clock_gate`` on the
inverted clock, enabled by the staged clear or by the staged enable and an
address match. With ``DECODED`` set, which only the iterate uses, the address
is staged already decoded in two groups of select lines, 8 for the upper three
bits, joined with the enable, and 8 for the lower three, and a word's enable
is one line of each group. The 64 address compares then lie ahead of the
staging flops, and the enable is a single gate after them, so that it meets
the falling edge with the duty-cycle range of `Duty cycle`_. The 32-word and
16-word arrays meet it with a binary staged address. A word's latches are
transparent in the low half of cycle ``t + 1`` and close at the rising edge
that starts ``t + 2``. The same edge launches the
next staged request, so the latch hold check at the closing edge is the one
that can fail, and the clock tree and hold repair must cover it. Latch setup
has half a cycle from the staging flop. A read path from a latch starts at
the falling edge, and timing applies that to every read, not only to a word
written in the cycle before. The budget of a read, from the worst path of
run R26 at the slow corner with the derates: the falling edge reached the
iterate's latch gates 1.89 ns after the clock pin's edge and the reader's
clock pin 1.63 ns after it, the latch took 0.33 ns from its gate and the
reader's setup 0.34 ns, and the clock reconvergence credit was 0.07 ns. Of
the half period of 3.617 ns, with the 0.582 ns of uncertainty of `Duty
cycle`_, that leaves 2.17 ns for the select and its wires. The 64-to-1 select
with its wires takes about 1.4 ns there, and the coefficient rounding after
it took about 1 ns more, which missed by 0.284 ns. Every reader therefore registers the
select's output directly, next to the array, with nothing in between but the
window's zero gate (see `Estimator`_), and does any arithmetic on it in the
following cycle. The margin that the layout leaves is given in `Duty
cycle`_. Time borrowing through a latch is reported by the timing runs at
both corners.

The hold check at the closing edge has little margin before the clock tree
is built: +0.010 ns at the fast corner with no skew above the branch point,
because the word gate adds an inverter and a clock gate to the latch's clock.
Hold repair buffers the staged data bus once for every word of the array.

In ``shift`` the word gates pass the inverted clock because their test enable
is ``scan_en``, so every latch follows the staging register, which shifts with
its chain. An array's content is not kept across a shift. With ``scan_en``
low before the falling edge of the last shift cycle, every word holds the
data staged in the cycle before, and in the low half of the last cycle the
words that the shifted-in request names load the last staged data: every
word for a staged clear, the addressed word for a staged enable, and in the
iterate every word whose upper and lower select lines were both shifted in
high, which can be several. A test of the latches therefore takes two
capture pulses: the first stages one write (one word opens in its low half),
and the second registers a read of that word in the reader's scan flops.
The tester must bring ``scan_en`` low within the high phase of the last
shift cycle, at least 18 ns at 45% of 40 ns. No timing check covers that
transition. A pattern generator must model a latch as transparent while the clock
is low, behind a gate whose test enable is ``scan_en``. No pattern generator
is run on the block, so the fault coverage of the latches, word gates and
selects is not measured.

The requirements ask for full scan. The arrays' latches are not on the scan
chains, which is a departure from it taken for area (finding LA-5 of the
design review). Every flip-flop remains a scan flop on a chain. The
structure check of sign-off lists each array's latches by name with this
reason.

A zero-delay simulation of the netlist with the kit's primitive cell models
can let a word take the next staged value at its closing edge, depending on
the simulator's order of events. Netlist simulations of the arrays use
Liberty-derived cell models or back-annotated delays, as sign-off's netlist
runs do.

The flow tells an array's latches from any other latch by name and by
structure. A latch belongs to an array when it is an ``sg13g2_dlhrq_1``
named after the RTL's latch ``ARRAY.g_word[w].latches[b]`` whose gate is driven, through
buffers at most, by that word's own clock gate ``ARRAY.g_word[w].u_gate.u_cell``.
The scan swap keeps these latches and stops on any other latch, as it does on
a flop without a scan twin. The floorplan check fails on any other latch, and
the area census counts the array latches as a class of their own, at their own
area. ``make latch-report`` gives the worst latch setup and hold slack, the
largest time borrowed and the worst paths that the latches launch, at both
corners, and fails when a latch lacks its setup or hold check or when a hold
check is not at the closing edge. The clock tree report gives the arrival of
the closing edge at the latch gates beside the insertion delay of the
registers.

.. list-table::
   :header-rows: 1

   * - Array
     - Words by bits
     - Replaces
   * - solver iterate (``u_solver.u_iterate``)
     - 64 by 32
     - 2,048 gated flops read through a 64-to-1 select
   * - regenerator channel file (``u_regenerator.g_array[0:1].u_channel``)
     - two arrays of 32 by 24 (see `Channel file`_)
     - two rotating chains of 768 flops
   * - estimator sample window (``u_estimator.u_lags.u_window``)
     - 16 by 48, given in `Estimator`_
     - 896 of the 960 flops of a shift register read through a 15-to-1 select


Size and lane count
-------------------

The lane count ``LANES`` (4 to 6) sets the size. The first estimate at four
lanes was about 42,500 cells and 10,800 flops, against the requirement's
estimate of 30,000. The first synthesis (run R01) gave 66,535 cells and 12,702
flops at four lanes, so ``LANES`` stays at 4, the smallest count, and the
planned size was 66,500 cells. Each further lane adds about 5,000 cells.

The full covariance (finding DR-13) added twelve complex 8 by 8
multiply-accumulates, a 16-chip sample window and a second read-modify-write
port to the estimator, and a second complex MAC, four reciprocals, the
first-weights zeroing and the channel-file writes to the solver. The plan
put this at about 12,000 cells. The synthesis of run R12 gives 87,148 cells
and 14,298 flops, 21,000 cells and 1,300 flops more than before it, and this
is the planned size from run R12 on. The estimator's multipliers are about
14,000 of the growth (a complex 8 by 8 product is about 1,400 cells without a
full-adder cell) and the solver's second MAC about 5,600. The RTL changes
of run R14, whose layout release 1.0 carries, moved the count to 87,231
cells with the same 14,298 flops. The area recovery of run R19 then took
the count to 75,798 cells and 13,774 flops without a change to what the
block computes. The latch arrays (run R24) and the estimator's ten
multiply-accumulates (run R25) took it to 74,507 cells, of which 9,372 are
flops and 4,352 latches. The table keeps the first estimate beside the
measured counts up to run R19.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate, cells
     - R01 cells
     - R12 cells
     - R14 cells
     - R19 cells
     - R01 flops
     - R12 flops
     - R19 flops
   * - four lanes and the lane row
     - 14,400
     - 20,133
     - 20,151
     - 20,121
     - 16,901
     - 3,972
     - 3,972
     - 3,620
   * - regenerator, broadcast and read sequencer
     - 5,500
     - 12,324
     - 12,182
     - 12,216
     - 10,802
     - 2,561
     - 2,757
     - 2,633
   * - estimator and estimate memory
     - 8,500
     - 12,531
     - 24,308
     - 24,455
     - 24,077
     - 1,297
     - 2,067
     - 2,050
   * - solver
     - 8,500
     - 13,898
     - 22,712
     - 22,607
     - 19,397
     - 3,135
     - 3,696
     - 3,665
   * - despreader and decision memory
     - 3,000
     - 3,402
     - 3,567
     - 3,589
     - 1,963
     - 767
     - 790
     - 790
   * - input, chip buffer, output, ring, configuration and resets
     - 2,600
     - 4,247
     - 4,228
     - 4,243
     - 2,658
     - 970
     - 1,016
     - 1,016

Area recovery
~~~~~~~~~~~~~

Flops are most of the area. In release 1.0 they were 57% of the standard-cell
area once swapped for scan flops, and 4,699 of them held their value through a
feedback gate pair in front of D, about 16.8 um2 a bit (run R18). The
recovery of run R19 changed the RTL in these ways:

- Register groups that share an enable sit behind a ``ceq_clock_gate`` and
  load on every gated edge. This covers the despreader's code sums, the
  input's code table, the chip buffer's and the memories' read registers,
  the output's FIFO, the configuration's staging register, the solver's
  reciprocals, gain and accumulators, the regenerator's sums and add-back
  operands, and the lane row's chip tags and output words. Pipeline
  registers that only a flush held now load in every cycle.
- Each lane builds its complex product as two sums of products and adds it
  into its partial sum from the first multiplier stage. Each pass keeps its
  partial sums in a ring that the accumulator adds into at the head. The
  last product of an output chip goes into the tail as the ring turns by
  one, so every sum is back in its place when the move comes.
- Each solver MAC forms its complex product from ``a_i b_i``, ``a_q b_q``
  and ``(a_i + a_q)(b_i + b_q)``, or ``(a_i - a_q)(b_i + b_q)`` for
  ``conj(a) b``, with the two operand sums registered in stage 5 beside the
  operands. The third product is 17 by 17 bits, so six multipliers replace
  eight. The gain term, whose coefficient comes too late for a sum in stage
  5, takes the I part of ``G`` from MAC 0 and the Q part from MAC 1, which is
  given the coefficient with its parts swapped. The row ends are summed in
  the MACs' own adders and written to the iterate from stage 8.
- The regenerator adds its chain products straight into the accumulators,
  without product or staging registers.
- The estimator's lag sums stay in place instead of shifting out through a
  chain, and its tap-window registers are decoded from the sweep count.

A three-product complex multiply was also built for the lanes, the
estimator and the regenerator. Synthesis made each of them larger there, so
they keep four products.

The outline was fixed at the freeze for 56% starting utilization. With the
full covariance the same die started at 66.1% (cells counted as scan flops
plus the SRAMs, run R12), and after the recovery of run R19 at 61.7%. Two
further changes, each measured on its own, took it under 56%:

- Storage written a word at a time and read through a select moved into
  latch arrays (see `Latch arrays`_): the solver's iterate, the
  regenerator's channel file and the estimator's sample window, 4,608
  latches in run R24 and 4,352 once the window narrowed.
- The estimator runs ten complex multiply-accumulates over 25 sweeps instead
  of twelve over 21, which also narrows its window to 48 bits (run R25).

.. list-table::
   :header-rows: 1

   * - Unit (census, um2 as scan flops)
     - Run R19
     - With the latch arrays (R24)
     - With the estimator's schedule (R25)
     - With the duty-cycle range (R29)
   * - solver
     - 383,503
     - 315,178
     - 315,890
     - 314,857
   * - regenerator
     - 208,420
     - 177,003
     - 176,346
     - 176,778
   * - estimator
     - 337,532
     - 317,466
     - 270,195
     - 271,238
   * - whole block
     - 1,467,674
     - 1,348,054
     - 1,296,378
     - 1,300,951
   * - starting utilization (floorplan check)
     - 61.7%
     - 57.5%
     - 55.7%
     - 55.9%

The duty-cycle range of run R29 adds the iterate's word register and its
decoded staging and removes one sum register (see `Duty cycle`_), and the
solver came out 1,000 um2 smaller. The four lanes, whose RTL did not change,
came out 4,200 um2 larger in the same synthesis, so the block gained
4,600 um2 in all.

An array saves less than the 36 um2 a bit that a latch saves over a scan
flop, because it adds a staging register, a word gate for every word and,
where the flops shifted rather than being read at an address, a select. The
iterate saved 68,000 um2 on 2,048 bits, the channel file 31,000 on 1,536 and
the window 20,000 on 960. The lanes' coefficient files stay in flops, as the
requirements ask. ``scripts/check_floorplan.py`` holds the die and core to
the frozen outline and the starting utilization to 56 +- 2%.


Timing budgets
--------------

The core period is 7.233 ns. Setup is met at the slow corner with 0.22 ns of
uncertainty and 5% derates, and hold at the slow and fast corners with 50 ps.

The SRAM clock-to-output is 5.19 ns at the slow corner (5.32 ns for the
256 x 48), 5.45 ns and 5.59 ns with the 5% derate. Every SRAM output therefore
goes straight into a register at its data pins, and the SRAM clock pins are
clocked about 0.5 ns ahead of those registers, which gives the read paths
their time. The lead is set at the slow corner (0.36 to 0.56 ns in run R06).
At the fast corner the same branch leads by only 0.13 to 0.25 ns, which does
not cover the SRAM input hold of 0.34 ns there less a flop's clock-to-output,
so about 175 delay cells remain on SRAM input pins (runs R04 and R06).

From the cycle a chip-buffer read is issued to the cycle its product is added
into a lane accumulator there are six cycles: SRAM access, read register,
broadcast register (cleaned in pass 2), lane operand, one multiplier stage and
the accumulator. The limit is seven, which the lanes met with two multiplier
stages until the area recovery of run R19.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - register to register
     - 7.233 ns less 0.22 ns and the 5% derate
   * - SRAM read
     - read register within about 100 um of the pins
   * - stall
     - one cycle from the stall copies to every enable, less the gated
       subtree's insertion delay
   * - broadcast
     - one cycle from the read register to the broadcast register, one more
       to the lane operands
   * - ``smp_*`` inputs
     - 2.9 ns outside, one register at the west edge
   * - ``chip_*``
     - 3.3 ns outside, outputs from registers at the east edge,
       ``chip_ready`` into the FIFO advance and the stall's register
   * - ``ring_*``
     - half the ring period (16.667 ns) outside

Duty cycle
~~~~~~~~~~

The modem top can supply ``clk_core`` with a high time anywhere from 45% to
55% of the period at the block's pin, so the block must meet timing over
that range. The rising edges stay one period apart, so a transfer from one
rising edge to the next does not depend on the duty cycle. A transfer
between the two edges has half a period, 3.617 ns in ``func``, and at one end
of the range it has 45% of the period, 3.255 ns. It loses 5% of the period,
0.362 ns. In ``shift`` 5% of 40 ns is 2.0 ns.

Every such transfer is at the latch arrays:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Launched at
     - Checked at
   * - read from a latch
     - the falling edge, where the word gate opens
     - the reader's register, at the next rising edge
   * - word-gate enable
     - the staging flops, at the rising edge
     - the word's clock gate, at the falling edge (its clock is inverted)
   * - latch data
     - the staging flops, at the rising edge
     - the latch, which opens at the falling edge and can borrow up to the
       closing rising edge

The constraints add the 5% to the clock uncertainty of the rise-to-fall and
fall-to-rise transfers of ``clk_core`` alone: 0.582 ns for setup (0.22 +
0.362) and 0.412 ns for hold (0.05 + 0.362) in ``func``, and 2.22 ns and
2.05 ns in ``shift``. The 5% derates apply on top, at the slow and fast
corners. Sign-off's setup and hold checks of flops, latches and the word
gates' enables therefore include the range. The enable check of a word gate
is a setup and hold arc of the ``sg13g2_slgcp_1`` cell, so it is one of them.
Two checks do not see the range. The minimum pulse width checks use the
nominal waveform, but at either end of the range the shorter phase lasts
3.255 ns, and the kit's slow-corner Liberty asks at most 0.85 ns of the
flops, latches and clock gates up to a clock slew of 0.52 ns, and 0.4 ns of
the SRAMs. The latches' largest time borrow is taken from the nominal low
time. Because the opening edge carries the larger uncertainty, the latch
data check is then 0.362 ns stricter than a check against the closing edge
needs, which errs on the safe side. ``clk_ring`` has no transfer
between its edges.

``make duty-report`` lists every path launched or captured at a falling edge
and every latch data check, at both corners, grouped by array and kind with
the count, the number under zero slack and the worst path of each group.
With the range included, at sign-off's parasitics and the slow corner, run
R29 has at least +0.704 ns of setup slack on every such transfer (an enable
of the sample window's word gates) and +0.754 ns on every read (also the
window), and at least +3.48 ns of hold slack between the edges at the fast
corner. The integration notes give each array's figures. On release 1.3's
layout the range broke 85 reads and 4 word-gate enables of the iterate
(run R29 gives the list).


Floorplan
---------

The outline is a rectangle of about 1.3:1, wider than tall, at 56% starting
utilization (synthesized cells counted as scan flops, plus the six SRAMs,
over the core area). The netlist of the frozen RTL (commit ``4541bea``) has
1,300,883 um2 of cells with every flop as a scan flop, and the SRAMs take
318,292 um2. Divided by 0.56 that gives 2.89 mm2, which on the site and row
grid is a core of 1,939.20 by 1,493.10 um (aspect 1.30, 55.9%) and a die of
1,959.36 by 1,515.78 um. ``scripts/outline.py`` repeats the derivation. Runs
R02 to R06 used the slightly larger outline of the first synthesis (die
1,968.00 by 1,523.34 um), and from run R07 on the layout stands on the frozen
outline.

The SRAMs stand in two rows along the north and south core edges, so that the
logic between them sees their pin edges. The north row is in R0 with pins
facing south: ``u_cbuf_a0_b0`` and ``u_cbuf_a1_b0`` from the west, then
``u_dec_ram`` at the east. The south row is mirrored (MX) with pins facing
north: ``u_cbuf_a0_b1``, ``u_cbuf_a1_b1``, then ``u_est_ram``. A gap of at least 60
um separates the macros of a row, and the widest gap in the south row takes
the clock and ring pins. Channels beside the macros carry placement
blockages. Samples enter on the west edge and chips leave on the east edge.
The pins keep the places of release 1.0's abstract (``flow/pin_places.tcl``,
written by ``scripts/pin_places.py`` from that layout), so that a smaller
layout does not move them inside their spans.

The solver reads a lag word from ``u_est_ram`` in nearly every cycle of a
solve and the taps and the channel file from ``u_dec_ram``, so it is placed
on the east side between the two, with the read data registered at each
macro's pins and once more beside the solver.

The power grid uses Metal1 rails, Metal5 straps across each SRAM's Metal4
supply pins, and vertical TopMetal1 straps that are the block's supply pins.
TopMetal2 belongs to the modem top. Signals route on Metal2 to Metal5, with
TopMetal1 as the highest layer allowed. Static IR drop is at most 3% per
rail.


Known limitations
-----------------

These follow from the arithmetic above and were found with the reference
model. They are listed so that you can set the ring fields with them in mind.

* The first weights come from one 256-chip block, whose channel estimate
  has an error in every tap, mostly where the channel has no path. Zeroing
  the taps smaller than 6/16 of the largest removes most of it. With the
  zeroing, the noise-free single-path case reproduces every transmitted
  symbol from block 2 on (254 of 1,440 signs of codes 1 to 15 differ in
  blocks 2 to 4 without it, ``make -C model check``). On the workload's
  channel at 15 dB SNR the first-weights output still has more symbol errors
  than the first pass (160 against 91 of 1,770 signs in symbols 32 to 90),
  because the second pass takes up the error of the one-block channel file.
  A real path smaller than 6/16 of the strongest is dropped until the slot-0
  load. The threshold was chosen on these two cases: 5/16 left one wrong sign
  in the single-path case and 330 on the workload, 7/16 gave 185 on the
  workload.
* The add-back follows the equalizer gain, so a wrong decision of pass 1 no
  longer returns to the output (finding DR-12). Pass 2 then carries the error
  of the channel file in each of the 64 regenerated taps instead. On a
  channel limited by intersymbol interference it corrects most wrong
  decisions (42 of 45 in the model check's add-back case), but on the
  workload's channel at 8 to 12 dB SNR the model's output can have more
  symbol errors than pass 1.
* The covariance keeps every lag at the phase of each tap (finding DR-13),
  so the matrix is positive semidefinite before rounding. The 4-bit rounding
  of each block sum and the 16-bit normalization can still leave it slightly
  indefinite, which the diagonal loading covers. ``make -C model check``
  checks the smallest eigenvalue and the SINR of the weights against the
  exact MMSE weights.
* A slot estimate takes 6 blocks (slot 0 takes 8), because the estimate
  memory holds one estimate and the estimator waits while the solver reads
  it. That costs about 2 dB of estimation noise against ten blocks.
* Two sentences of the requirements are not met as written (finding DR-23).
  The channel taps are accumulated in the decision memory, not with the
  covariance in the 256 x 48 SRAM, because the 250 lag words fill it, and
  blocks 1 and ``10s`` to ``10s + 3`` are not estimated. No layout of the six
  SRAMs holds the covariance at the phase of each tap and the taps in one
  memory, or two estimates at once.
* The saturation rule catches only weights beyond the iterate's range of 4.
  The matrix is positive definite on every channel of the covariance check,
  so the sweeps converge: with four paths 5 chips apart at ``L = 16``, twelve
  sweeps end within 0.2 dB of the exact solution. A slot solve saturates when
  a fade needs weights above 4 (24 dB at ``L = 0``, case ``diverge``). A block
  about 40 dB below full scale has lag sums of a few units, the 4-bit
  rounding leaves its matrix indefinite (-0.35 of ``Dn``) and its solve
  saturates (case ``first_saturate``). A block 30 dB below the workload's
  level keeps its iterate inside 16 bits, but its pilot stands so far above
  its lag sums that the normalized taps clip, and the solve is rejected for
  that (case ``first_tap_clip``). Without that rule it loaded weights of a
  gain ``G`` 2,258 times unit gain. No rule rejects a solve for a low ``E``
  alone.
* On estimates from samples, the slot weights stay 7 to 10 dB below the
  exact MMSE weights on the covariance check's channels at 15 dB SNR. The
  gap comes from the noise of the pilot's tap estimate, not from the
  covariance, and the reset loading of 32 was chosen as the one with the
  smallest worst-case loss against each channel's best loading (0.73 dB).
* The channel estimate and the equalizer cover paths from 8 chips before to
  7 chips after the chip of the frame timing. The front end must place the
  timing so that the channel fits that window.
* The channel file follows the block exponent ``E`` and the length of the
  estimate, while ``Amp`` is a ring constant. The regenerated chip is exact
  for ``Amp = 128 (Ad / Ap) 2^E / n`` (``Ad`` and ``Ap`` the per-code and pilot
  chip amplitudes, ``n`` the blocks in the estimate), so a fixed ``Amp`` is off
  by up to a factor of two as the received power moves. The add-back ``u``
  follows the equalizer's gain ``G`` and removes exactly what pass 2 took
  away, so it carries no such error of its own.

Where the text above leaves a point open, the model and the RTL read it as
follows. A frame flag on an odd-phase word drops the unpaired even word and
starts a new chip. ``Amp`` for ``u[K]`` is the value latched at the last load
before chip step ``K + 71``, and so is ``AG``. For a cleaned sample of chip
``j`` it is the value at chip step ``j + 64``. A solve counts as saturated when a part of ``w``
or of a normalized tap saturates, and it still runs all its sweeps.

RTL structure
-------------

The RTL was frozen at commit ``4541bea``. From there on an RTL change needs
a reason from a report, a review finding or a failing test, and the layout
is rebuilt from it. The second review of the plan (findings DR-12 to DR-16
of the design review) changed the add-back, the first weights, the
configuration copy and the ring's update toggle after the freeze. The outline
stayed as it was.

The RTL is SystemVerilog, one module per file in ``rtl/``. Constants shared by
the model and the RTL stand in ``ceq_pkg``. Every unit below runs on
``clk_core`` except the ring.

Write a register of one-bit elements as a packed vector, not as an unpacked
array. Sign-off reads the RTL through Yosys's SystemVerilog front end, which
packs such an array in reverse order, so its bits no longer pair by name with
the netlist's registers (run R14). Arrays of wider words keep their names. An
array read with an index that can pass its end is x in simulation and any
value in the netlist, so every such table has a power-of-two number of
entries.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance in ``maringa_ceq``
     - Contents
   * - ``ceq_reset_sync``
     - ``u_rst_core``, ``u_rst_ring``, ``u_rst_core_ring``
     - two-flop reset synchronizer, bypassed in ``test_mode``
       (``u_rst_core_ring`` takes ``rst_core_n`` to ``clk_ring``)
   * - ``ceq_sync``
     - inside users
     - two-flop synchronizer for one bit
   * - ``ceq_clock_gate``
     - inside users
     - ``sg13g2_slgcp_1`` with its test enable on ``scan_en``
   * - ``ceq_latch_array``
     - inside users
     - staged write, one ``ceq_clock_gate`` on the inverted clock and one row
       of latches per word (``sg13g2_dlhrq_1`` after synthesis),
       combinational read select
   * - ``ceq_sram_256x32``, ``ceq_sram_256x48``
     - inside users
     - SRAM wrappers, ``A_DLY`` tied to 1, BIST inputs low, full bit mask
   * - ``ceq_ring``
     - ``u_ring``
     - chain, shadow, pending update, update toggle, ready synchronizer,
       status copy (``clk_ring``)
   * - ``ceq_config``
     - ``u_config``
     - staging register, core configuration copy, ready level, run control,
       status handshake
   * - ``ceq_scrambler``
     - inside users
     - x and y registers, one step a cycle, ``ZI`` and ``ZQ``
   * - ``ceq_code_preset``
     - inside ``u_input``
     - steps x from its start ``N`` times
   * - ``ceq_input``
     - ``u_input``
     - input register, phase pairing, frame alignment, writer, block
       counters, table of scrambling states at block starts
   * - ``ceq_chip_buffer``
     - ``u_chip_buffer``
     - the four chip-buffer SRAMs (``u_cbuf_a0_b0`` and so on), port
       priority, equalizer and estimator read registers
   * - ``ceq_estimator``
     - ``u_estimator``
     - block schedule, sweeps, pilot taps, block sums
   * - ``ceq_est_lags``
     - ``u_estimator.u_lags``
     - arriving chip, sample window, references, ten complex
       multiply-accumulates
   * - ``ceq_est_rmw``
     - ``u_estimator.u_lag_rmw``, ``u_estimator.u_tap_rmw``
     - read-modify-write of the lag words and of the taps
   * - ``ceq_est_memory``
     - ``u_est_memory``
     - ``u_est_ram``, the estimator's read-modify-write and the solver's reads
   * - ``ceq_solver``
     - ``u_solver``
     - normalization, first-weights zeroing, reciprocals, two Gauss-Seidel
       MACs, iterate, channel file and gain, load stream
   * - ``ceq_sequencer``
     - ``u_sequencer``
     - chip steps, read issue, load points, overrun and restart, stall and
       its copies
   * - ``ceq_broadcast``
     - ``u_broadcast``
     - broadcast register, pass-2 cleaning
   * - ``ceq_lane``
     - ``u_lane_row.g_lane[l].u_lane``
     - coefficient slice, complex multiplier, partial sums
   * - ``ceq_lane_row``
     - ``u_lane_row``
     - the lanes and the partial-sum move
   * - ``ceq_regenerator``
     - ``u_regenerator``
     - channel file, code-sum window, convolution, amplitude
   * - ``ceq_despreader``
     - ``u_despreader``
     - descrambling, transform, slicer, respread
   * - ``ceq_dec_memory``
     - ``u_dec_memory``
     - ``u_dec_ram`` and its five clients in priority order
   * - ``ceq_output``
     - ``u_output``
     - output sum, rounding, zero chips, FIFO

Signals between units. Chip numbers inside the RTL are 16-bit and wrap, and
units compare them by difference. A "pulse" is high for one cycle.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``u_config``
     - all core units
     - ``cfg_run``, ``cfg_code[12:0]``, ``cfg_load[7:0]``, ``cfg_sweeps[3:0]``,
       ``cfg_amp[9:0]``, ``start`` (pulse: run set and preset done clears
       every unit's state), ``stop`` (level: run low, units idle)
   * - ``u_input``
     - ``u_chip_buffer``
     - ``wr_req``, ``wr_bank``, ``wr_addr[7:0]``, ``wr_data_a0[31:0]``,
       ``wr_data_a1[31:0]``; back ``wr_gnt``
   * - ``u_input``
     - all chip consumers
     - ``fill_chip[15:0]``: chips completed since block 0 (so the last
       completed chip is ``fill_chip - 1``), ``blk_done`` (pulse after chip
       255 of a block is written), ``running`` (block 0 has started),
       ``preset_done`` (the scrambling preset has ended; ``u_config`` waits
       for it before ``start``)
   * - ``u_input``
     - ``u_estimator``, ``u_despreader``
     - ``code_state[0:3]``: x and y registers at the start of blocks with
       ``n mod 4`` equal to the index, valid for four blocks (y in [35:18],
       x in [17:0], bit ``k`` holding the sequence at ``i + k``)
   * - ``u_sequencer``
     - ``u_chip_buffer``
     - ``eq_rd_en``, ``eq_rd_bank``, ``eq_rd_addr[7:0]`` (first priority);
       back ``eq_rd_data_a0``, ``eq_rd_data_a1``, valid two cycles after the
       request cycle and held until the next equalizer read
   * - ``u_estimator``
     - ``u_chip_buffer``
     - ``est_rd_req``, ``est_rd_bank``, ``est_rd_addr``; back ``est_rd_gnt``
       and ``est_rd_data_a0``, ``est_rd_data_a1`` two cycles after a grant
   * - ``u_estimator``
     - ``u_est_memory``
     - ``em_req``, ``em_we``, ``em_addr[7:0]``, ``em_wdata[47:0]``; back
       ``em_gnt``, ``em_rdata`` two cycles after a grant
   * - ``u_estimator``
     - ``u_dec_memory``
     - ``et_req``, ``et_we``, ``et_addr[7:0]``, ``et_wdata[23:0]`` (taps, last
       priority); back ``et_gnt``, ``et_rdata`` two cycles after a grant
   * - ``u_solver``
     - ``u_est_memory``
     - ``sm_req``, ``sm_addr[7:0]`` (first priority, never meets the estimator
       by the schedule); back ``sm_rdata`` two cycles after the request
   * - ``u_solver``
     - ``u_dec_memory``
     - ``sd_req``, ``sd_we``, ``sd_addr[7:0]``, ``sd_wdata[23:0]`` (tap reads
       and channel-file writes, fourth priority); back ``sd_gnt``,
       ``sd_rdata`` two cycles after a grant. ``sl_req``, ``sl_addr[5:0]`` (the
       load's channel-file reads, second priority); back ``sl_gnt``, the data
       on ``sd_rdata``
   * - ``u_estimator``
     - ``u_solver``
     - ``est_done`` (pulse), ``est_block0`` (the block-0 estimate)
   * - ``u_solver``
     - ``u_sequencer``
     - ``sol_ready`` (a result waits for the next load point), ``sol_ok``
       (it is loadable); back ``load_req`` (pulse)
   * - ``u_solver``
     - ``u_lane_row``, ``u_regenerator``
     - ``ld_valid``, ``ld_index[5:0]``, ``ld_coef[23:0]`` (``v[i]``, I in
       [11:0]), ``ld_chan[23:0]`` (``g[i]``); 64 cycles in index order, then
       ``ld_done`` (pulse, also alone for a result that is not loadable)
   * - ``u_solver``
     - ``u_regenerator``
     - ``ld_gain[59:0]`` (``G``, I in [29:0]), valid from ``sol_ready`` and held
       through the load
   * - ``u_sequencer``
     - ``u_broadcast``, ``u_lane_row``, ``u_regenerator``, ``u_output``
     - region stall copies, broadcast control, pass and chip tags,
       ``pass_start_chip[15:0]`` (first chip of the current run of passes)
   * - ``u_regenerator``
     - ``u_broadcast``
     - ``rg_sub[0:3]`` (``rnd(r_s * Amp, 12)``, 20-bit I and Q) for the next
       pass-2 broadcast
   * - ``u_regenerator``
     - ``u_output``
     - ``rg_add[47:0]`` (``u[K]`` for the pass-2 chip that completes next, I in
       [23:0])
   * - ``u_lane_row``
     - ``u_despreader``
     - ``p1_valid``, ``p1_chip[15:0]``, ``p1_data[19:0]`` (``y1r``)
   * - ``u_lane_row``
     - ``u_output``
     - ``p2_valid``, ``p2_chip[15:0]``, ``p2_i[23:0]``, ``p2_q[23:0]``
   * - ``u_despreader``
     - ``u_dec_memory``
     - ``dm_we``, ``dm_addr[5:0]``, ``dm_wdata[11:0]`` (third priority); back
       ``dm_gnt``
   * - ``u_regenerator``
     - ``u_dec_memory``
     - ``dr_req``, ``dr_addr[5:0]`` (first priority); back ``dr_data`` two
       cycles later
   * - ``u_despreader``
     - ``u_sequencer``
     - ``dec_chip[15:0]``: every code sum below this chip number is written
   * - ``u_output``
     - ``u_sequencer``
     - ``fifo_level[2:0]``
   * - ``u_sequencer``, ``u_solver``
     - ``u_config``
     - ``st_loaded``, ``st_overrun`` (pulse), ``st_saturated`` (pulse)

The RTL adds these signals to the table. The sequencer drives one stall and
one flush copy for each lane, the broadcast register, the regenerator and the
output (``stall_lane``, ``flush_lane``, ``stall_bcast`` and so on), the
broadcast controls ``bcast_load``, ``bcast_pass``, ``bcast_chip`` and
``bcast_emit``, and the regenerator's ``rg_prep`` and ``rg_addr``. It takes
``p2_valid`` to count the chips in flight and ``rg_busy`` from the
regenerator. The broadcast register hands ``bc_sample`` (sample ``s`` at
``[16s+15:16s]`` as Q and I) with ``bc_valid``, ``bc_pass``, ``bc_chip`` and
``bc_emit`` to the lane row. ``rg_sub`` carries sample ``s`` at
``[40s+39:40s]`` with I in the low 20 bits. The output takes ``start``,
``stop``, the restart pulse (``restart_out``, for an overrun and for a drop
before the first weights) and ``pass_start_chip`` (the first pass-1 output
chip of the run, 512 or ``256m``), and its ``fifo_level`` counts its input
stage too. The regenerator takes ``start`` to clear ``AG``. After a flush its
next convolution reads the channel file from word 0, so an ``rg_prep`` may
follow at once. The sequencer prepares no cleaning after a flush until pass 2
runs again, many chip steps later. Every unit but the
sequencer, the ring and the reset synchronizers takes ``scan_en`` for its clock
gates.

The solver reads the lag words into a register beside itself, one stage
after the pin register of ``u_est_ram``, because the two are far apart. A
pair of rows is a frame of 71 cycles: 68 lag reads and three slots in which
the previous pair's two row ends and the deferred term are taken. A sweep
takes 2,272 cycles, the first of a solve about 200 more, and the channel file
and the gain about 250 after the last sweep (7,244 cycles for the block-0
solve and 27,718 for twelve sweeps, ``tests/run_solver.sh``). The lag word
``L(s, s, -1)`` is read again for the deferred term, so a sweep reads 2,208
lag words. The regenerator latches ``Amp`` at the first tap of a load and
forms ``AG`` during the load, one bit of ``Amp`` a cycle, so ``AG`` is in force
from tap 12 on. The chip pipeline stalls for the whole load, so no chip sees
a partial ``AG``.

An accepted first solve is loaded as soon as it ends, as before. While the
run has no weights, every other load point waits until the writer has
reached its chip step, so the zero chips of a drop never leave before chip
step 504 could have run.

An overrun is detected in the first cycle in which ``fill_chip`` is 512 or
more ahead of the next pass-2 chip, outside a load, and ``m`` is
``fill_chip[15:8]`` in that cycle. A start clears the iterate and ``AG``
but not the lanes' coefficients or the channel file. Until its first accepted
load a run carries zero chips (see `First weights`_), so the previous run's
weights never reach the output.
