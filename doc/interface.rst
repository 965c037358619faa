Maringa-CEQ interface notes
===========================

Maringa-CEQ takes one 32-bit word per half-chip from the front end on its
west edge and hands one cancelled chip per chip period to the demodulator on
its east edge. The sample input has no backpressure. The chip output is a
valid/ready stream behind a four-entry FIFO. Configuration and status travel
over a 39-bit register ring on the south edge, on ``clk_ring``, which is
asynchronous to ``clk_core``. The arithmetic behind every value is given in
the Maringa-CEQ specification. This page gives what you see at the ports.


Ports
-----

Every synchronous port is sampled or launched on the rising edge of its
clock. The budget is the part of the clock period used outside the block, as
a maximum input or output delay. The minimum delay is 0 ns, so hold is met
with no help from outside.

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 10 6 40 20

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
     - Budget
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 138.24 MHz (36 times the chip rate) in ``func``, 25 MHz in
       ``shift``
     -
   * - ``clk_ring``
     - in
     - 1
     -
     - south
     - ring clock, 30 MHz in ``func``, 25 MHz in ``shift``
     -
   * - ``rst_core_n``
     - in
     - 1
     - none
     - south
     - core reset, active low
     - asynchronous assert
   * - ``rst_ring_n``
     - in
     - 1
     - none
     - south
     - ring reset, active low
     - asynchronous assert
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - a word is on ``smp_data`` in this cycle
     - 2.9 ns
   * - ``smp_frame``
     - in
     - 1
     - ``clk_core``
     - west
     - with ``smp_valid``, the word is the even sample of frame chip 0
     - 2.9 ns
   * - ``smp_data``
     - in
     - 32
     - ``clk_core``
     - west
     - one sample instant of both antennas
     - 2.9 ns
   * - ``chip_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - ``chip_data`` holds a chip
     - 3.3 ns
   * - ``chip_data``
     - out
     - 20
     - ``clk_core``
     - east
     - cancelled chip
     - 3.3 ns
   * - ``chip_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the demodulator takes the chip on ``chip_data``
     - 3.3 ns
   * - ``ring_in``
     - in
     - 1
     - ``clk_ring``
     - south
     - serial data into chain bit 38
     - 16.667 ns
   * - ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - south
     - ring commands
     - 16.667 ns
   * - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - south
     - chain bit 0
     - 16.667 ns
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     - scan shift enable and test enable of every clock gate, low in ``func``
     -
   * - ``test_mode``
     - in
     - 1
     - none
     - south
     - bypasses the reset synchronizers, low in ``func``
     -
   * - ``scan_in``
     - in
     - 9
     - see note
     - south
     - scan chain inputs
     -
   * - ``scan_out``
     - out
     - 9
     - see note
     - south
     - scan chain outputs
     -

Chains 0 to 7 run on ``clk_core`` and chain 8 on ``clk_ring``. The scan ports
are used in ``shift`` only, where both clocks run at 40 ns and no port budget
is set.


Sample input
------------

A word transfers in every cycle in which ``smp_valid`` is high at the rising
edge of ``clk_core``. The block never refuses a word, and it takes a word in
any cycle. The front end must deliver one word per half-chip, and each word
must arrive within 17 cycles after its place on a fixed grid of one word
every 18 core cycles.

.. list-table:: ``smp_data``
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

Each field is a signed 8-bit sample. Words alternate between the even and the
odd sample of a chip, even first. ``smp_frame`` must be high with the word that
carries the even sample of chip 0 of every radio frame, which is every 76,800
words, and with no other word. A flagged word always starts a new chip, so
the pairing of even and odd samples is set again at each flag.
``smp_frame`` is ignored while ``smp_valid`` is low.

Words are ignored while the core is in reset, while ``run`` is low in the
core, while the scrambling preset runs, and until the first flagged word
after that (see `Start and frame alignment`_).


Chip output
-----------

A chip transfers in a cycle in which ``chip_valid`` and ``chip_ready`` are both
high at the rising edge of ``clk_core``, and the FIFO advances in that same
cycle. If the FIFO holds another chip, it is offered in the next cycle, so
back-to-back transfers are possible.

* ``chip_valid`` never waits for ``chip_ready``.
* Once ``chip_valid`` is high, it stays high and ``chip_data`` stays unchanged
  until the chip transfers. Only a core reset takes a chip back.
* ``chip_ready`` may change in any cycle and may stay low for any time. A long
  low spell ends in an overrun (see `Overrun`_), never in a lost or repeated
  chip.
* ``chip_data`` is not defined while ``chip_valid`` is low.

.. list-table:: ``chip_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - I, signed, -512 to 511
   * - [19:10]
     - Q, signed, -512 to 511

Chips leave in chip order with no gap, starting with chip 512 (block 2,
chip 0). A dropped chip leaves as zero (``chip_data`` = 0 with ``chip_valid``
high). The value of every other chip is the rounded, saturated output sum of
the specification (section Output), and it must match the reference model
bit for bit.

Chip ``K`` leaves once the writer has completed chip ``K + 327``, because its
second pass is broadcast in chip step ``K + 71``, which waits for chip
``K + 71 + 256``. Every chip therefore leaves about 327 chip periods (about
85 us) after its last sample arrives. Over the 768 chips of blocks 2 to 4,
with ``chip_ready`` low in 10% of the cycles at random, the latency of the
last chip less that of the first (``slip_cycles``) must not exceed 36 cycles.


Offer cycle
~~~~~~~~~~~

Number the rising edges of ``clk_core`` as cycles, and let ``n(k)`` be the
cycle in which ``smp_valid`` carries the odd sample of chip ``k``. While
``chip_ready`` stays high, chip ``K`` is first offered on ``chip_valid`` in
cycle ``O(K)`` and transfers in that cycle. Slot ``s`` loads its weights at
chip step ``256 (10s + 15) - 8``, whose first output chip is
``J = 3761 + 2560 s``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Chip
     - ``O(K)``
   * - the first chip of a run, and chip ``256m`` after the zero chips of an
       overrun or of missing first weights
     - ``n(K + 327) + 46``
   * - ``K = J``
     - ``max(n(K + 327) + 46, O(K - 1) + G)``
   * - ``K = J - 1``
     - ``max(n(K + 327) + 46, O(K - 1) + 32) + H``
   * - every other chip
     - ``max(n(K + 327) + 46, O(K - 1) + 32)``

Of the 46 cycles, four start the chip step (input register, write, pace
check), and 42 carry the chip from the step's first read through the
broadcast, the lanes, the output sum and the FIFO. A chip step takes 32
cycles at four lanes, so a chip waits for the one ahead of it only while the
chip pipeline is behind the air. At five and six lanes the step takes 26 and
22 cycles, and the 46 cycles become 40 and 36, because the chip spends the
step's two broadcasts in the lanes. In steady state the chips leave 36 cycles
apart, each exactly 46 cycles after its last sample.

``H`` is the length of the stall of the load point, which freezes chip
``J - 1`` in the pipeline. It is 71 cycles for a load (the 64 transfers, their
setup and the hand-over) and 3 cycles for a load point that passes with no
load. The step of the load point starts once the regenerator has prepared
its cleaning after the stall, so chip ``J`` follows chip ``J - 1`` by ``G``
cycles whatever ``H`` is, where ``G`` is 86 at four lanes, 64 at five and 60 at
six. The pipeline is then ``H + 50``, ``H + 28`` and ``H + 24`` cycles behind the
air (121, 99 and 95 after a load). It catches up by 4, 10 and 14 cycles a
chip, so every chip is back at ``n(K + 327) + 46`` after 31, 10 and 7 chips.
The first load comes before chip step 504 and moves no chip.

The writer's wait of one cycle for an equalizer read (see `Shared
resources`_) moves no chip either. A step reads in its first and its 17th
cycle, and the write that starts the next step comes in its 30th cycle or
later. The zero chips before chip ``256m`` come from no chip step, and they
leave one a cycle as ``chip_ready`` takes them.

A cycle with ``chip_ready`` low can keep chips in the FIFO and stall the chip
steps behind them. The testbench checks the offer cycle of every chip once
``chip_ready`` has been high for 128 cycles before the chip ahead of it, or
for 600 cycles before the first chip of a run, and it accepts ``H`` from 3 to
128 cycles. Chip ``256m`` after zero chips is offered at ``n(K + 327) + 46``
when the zero chips before it have all left by the time the writer completes
chip ``256m + 248``. After overruns in a row under a long spell of
``chip_ready`` low, about 1,000 zero chips can wait, and the stall holds the
restarted passes until they have left.


Start and frame alignment
-------------------------

After a core reset the core is idle with ``run`` low. You start it with a ring
update that sets ``run``.

#. The core applies the configuration within about eight core cycles of the
   ``ring_update`` edge, or, if the core was in reset, about five ring cycles
   after ``rst_core_n`` rises.
#. It presets its scrambling generator for code number ``N``, which takes up
   to 8,192 core cycles.
#. Block 0 starts at the first word with ``smp_valid`` and ``smp_frame`` high
   that arrives after the preset has ended. That word is the even sample of
   chip ``K = 0``.
#. The first weights are loaded before chip step 504 (during block 2), and
   weights loaded is set in the status. If the block-0 solve is rejected,
   see `Missing first weights`_.
#. Chip 512 leaves about 839 chip periods (about 218 us) after block 0
   starts.

A flagged word that arrives within a few cycles of the end of the preset may
or may not start block 0, so the order is free there. If it does not, block 0
starts at the next flag, one frame later. Block 0 never starts on a word
without the flag.

A ring update that clears ``run`` stops the core at once. From then on words
are ignored, the chips already in the FIFO still leave, and ``chip_valid``
then stays low. Every chip that has not reached the FIFO is dropped. While
``chip_ready`` is low, the FIFO fills with four chips at five and six lanes
but with three at four lanes, where the stall holds the fourth in the lanes.
A later update that sets ``run`` again runs the preset and waits for a flag,
as after reset. Chips that the stopped run left in the FIFO leave ahead of
the new run's first chip, and they hold back the new run as chips of its own
would.


Overrun
-------

In steady state the writer is 320 chips ahead of the next pass-2 broadcast.
If pass 2 falls so far behind that the writer reaches the chip 512 ahead of
it, the block overruns. That happens 192 chip periods (6,912 cycles) after the
stall freezes pass 2, which is 6,992 cycles of ``chip_ready`` low from the
cycle after a transfer in steady state at four lanes, because the FIFO and the
chips in flight fill first. Let ``m`` be the block that the writer is
filling at that moment. You then see the following.

* The overrun status bit is set.
* No sample is refused, and the chip count goes on with the air.
* The chips that were already in the FIFO leave as usual.
* Every later chip up to and including chip ``256m + 15`` leaves as zero.
* From chip ``256m + 16`` on, the chips equal those of a run with no overrun.

The number of zero chips need not be a multiple of 16, and the scrambling
phase and symbol alignment are kept, also across a frame boundary.


Missing first weights
---------------------

The block-0 solve can fail or saturate, for example when block 0 falls in a
deep fade. The block then has no weights to equalize with, and you see the
following.

* The solver saturation status bit is set, and weights loaded stays low.
* No sample is refused, and the chip count goes on with the air.
* Chips 512 up to ``256m + 15`` leave as zero, where ``m`` is 15, the block
  of the slot-0 load. None leaves before the writer has completed chip 760,
  when chip step 504 could have run. From then on chips 512 to ``256m - 1``
  leave as fast as ``chip_ready`` takes them, ahead of the air, and chips
  ``256m`` to ``256m + 15`` at the pace of the restarted passes.
* The slot-0 solve is tried at its load point. If it is accepted, weights
  loaded rises, and from chip ``256m + 16`` on the chips are the cancelled
  chips of the model. If it is rejected too, the zero chips go on to the next
  slot's load point (``m`` = 25, 35 and so on).

Once weights have been loaded, a rejected solve keeps the previous weights
and the chips go on.


Ring
----

The ring is a 39-bit chain from ``ring_in`` to ``ring_out`` with a 36-bit shadow
that holds the configuration. The commands are sampled at the rising edge of
``clk_ring``. ``clk_ring`` may stop between ring commands, and the core runs
on.

.. list-table::
   :header-rows: 1

   * - Command high at the edge
     - Action
   * - ``ring_capture``
     - the chain loads the status bits into [38:36] and the shadow into [35:0]
   * - ``ring_shift`` without ``ring_capture``
     - the chain shifts toward bit 0, and ``ring_in`` enters bit 38
   * - ``ring_update``
     - the shadow loads chain bits [35:0] as they were before the edge, and
       the core is told once it is ready

Capture wins over shift in the same edge, and the shift is lost. An update in
the same edge as a shift or a capture takes the chain as it was before that
edge, and a capture in the same edge as an update loads the shadow as it was
before that edge. ``ring_out`` shows chain bit 0, so after a capture it shows ``run`` and
after ``k`` further shifts it shows what was bit ``k``. You write a
configuration by shifting 39 bits in, bit 0 first, and raising ``ring_update``
on a later edge. You can read the status out in the same 39 shifts.

Updates must be at least two ``clk_ring`` cycles apart. The core applies the
shadow within about eight core cycles of the update edge, and the copy is
never torn: every field is either all old or all new. While the core is in
reset, and for about five ring cycles after ``rst_core_n`` rises, the update
is held in the ring and then passed on, so no update is lost. A later update
while one is held replaces it.

.. list-table:: Chain map
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Used by the core
   * - [0]
     - ``run``
     - 0
     - at each copy, where 0 to 1 starts and 1 to 0 stops the core
   * - [13:1]
     - scrambling code number ``N``, 0 to 8191
     - 0
     - at each start (the preset)
   * - [21:14]
     - diagonal loading ``L``, a fraction ``L/256`` of the diagonal
     - 32
     - at the start of each solve
   * - [25:22]
     - sweeps per slot solve ``S``, where 0 reads as 1 and above 12 as 12
     - 4
     - at the start of each slot solve. The block-0 solve always runs 3.
   * - [35:26]
     - slicer amplitude ``Amp``, unsigned
     - 256
     - at each load, latched with the channel file
   * - [36]
     - status, weights loaded
     - 0
     - read only
   * - [37]
     - status, overrun
     - 0
     - read only
   * - [38]
     - status, solver saturation
     - 0
     - read only

A copy with ``run`` still set changes nothing else at once. The new ``N`` takes
effect only at the next start, and ``L``, ``S`` and ``Amp`` at their next use.
Chain bits [38:36] are ignored by an update.

.. list-table:: Status bits
   :header-rows: 1

   * - Bit
     - Set when
     - Cleared by
   * - weights loaded
     - a load copies the coefficients and the channel file into the lanes
     - a core reset, and the end of the preset of each start
   * - overrun
     - an overrun occurs
     - a core reset and every configuration copy
   * - solver saturation
     - a solve fails (diagonal term not positive), its iterate saturates or a
       normalized tap clips, so its load point passes with no load (see `Missing first weights`_
       for a solve before the first weights)
     - a core reset and every configuration copy

Status crosses to the ring by a toggle handshake. A capture taken ten or more
``clk_ring`` cycles after a status bit changes in the core reads the new value.
If an overrun or a saturation occurs in the same core cycle as a
configuration copy, the order is free, and the bit may stay clear. You should
therefore read the status before you send an update.


Resets
------

Each reset is asserted asynchronously and released through two flops of its
own clock. The domain leaves reset at the second rising edge of its clock
after the reset input rises, or at the third if the rise falls close to an
edge. The first edge that acts is the one after that, so a command or word at
the third edge may or may not be taken, and from the fourth edge it is taken.
In ``test_mode`` the synchronizers are bypassed and the first edge after the
rise acts.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - While it lasts
     - After it ends
   * - ``rst_core_n``
     - ``chip_valid`` falls at once and stays low. Words and ``chip_ready`` are
       ignored. The ring shifts, captures and updates as usual. An update is
       held in the ring and passed on once the core is ready.
     - The core has cleared its configuration copy, ``run``, status, iterate and
       weights. It idles, ignoring words, until an update sets ``run``, and
       then starts as in `Start and frame alignment`_, even if the shadow
       already held ``run`` set. An update held during the reset counts. Ten
       ring cycles after the release the status reads 0.
   * - ``rst_ring_n``
     - The ring ignores every command, and ``ring_out`` is 0. The core keeps
       running on its current configuration, and chips keep leaving.
     - The chain and the shadow hold their reset values. The core's
       configuration is unchanged until the next update. Ten ring cycles after
       the release a capture reads the core's status again.

Every update reaches the core, including one made while ``rst_core_n`` is low
or in the first ring cycle after it rises. The last update made before
``rst_core_n`` falls is discarded with the rest of the core's state.

A ring reset never changes the core's configuration, whatever the level of the
update toggle before it. An update made less than about four core cycles
before ``rst_ring_n`` falls may be lost, and the core then keeps its previous
configuration. It never takes the defaults or a mix of two words. An update on
the first edge at which the ring acts after its release is taken. The chain
then still holds its reset value, with ``run`` low, so such an update stops
the core.


Shared resources
----------------

These requests can meet inside the block. None of them changes what you see
at the ports, which match the model in every case.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Resource
     - Requests
     - Outcome
   * - a chip-buffer bank
     - writer, equalizer read, estimator read
     - The equalizer read wins its fixed cycle. The writer holds its word and
       writes in the next free cycle, at most one cycle late. The estimator
       takes any cycle left. A pass-1 read of chip ``j`` comes only after the
       writer has completed chip ``j + 256``, and a pass-2 read of the bank being
       filled reads a word that the writer reaches 192 chips later, so no read
       ever meets a write of its own word. A writer that would reach a word
       still needed by pass 2 is an overrun.
   * - estimate memory
     - estimator read-modify-write, solver read
     - The solver wins and the estimator waits. They never meet in practice,
       because the estimator sweeps no block while a solve reads the estimate
       (blocks 1 and ``10s`` to ``10s + 3`` are not swept), and a solve ends
       before the next estimate's first write.
   * - decision memory
     - regenerator read, load read, despreader write, solver tap access,
       estimator tap access
     - Granted in that order, one a cycle. The despreader holds a refused
       write and writes it in the next free cycle, and a symbol's 16 writes
       end long before the next symbol. The solver and the estimator wait.
       A code sum is never read before it is written, because pass 2 stalls
       until it is, and a word is overwritten 64 chips after it was written,
       after its last read. Code sums of chips before the first pass-1 chip
       of the current run read as zero, whatever the memory holds. The
       channel file is rewritten only by an accepted solve, after the load
       that used the previous one.
   * - core configuration copy
     - ring update, core reset
     - The update is held in the ring until the core is ready, then taken.
       Never torn.
   * - core configuration copy
     - ring update, ring reset
     - An update edge while ``rst_ring_n`` is low is ignored. An update just
       before the ring reset is taken whole or lost, as given in `Resets`_.
       The core copies nothing because of the reset itself.
   * - ring chain
     - capture, shift and update in one edge
     - Capture wins over shift. An update takes the chain, and a capture the
       shadow, as they were before the edge.
   * - start of block 0
     - ``run`` copy and preset end, flagged word
     - Order free within a few cycles, as given in `Start and frame
       alignment`_.
   * - status bits
     - overrun or saturation, configuration copy
     - Order free in the same core cycle.


Chip-buffer activity
--------------------

The chip buffer's SRAMs set much of the block's memory power, so their
accesses are fixed as well. The two SRAMs of a bank (antennas 0 and 1) share
their enable, write and address pins and are always accessed together. Chip
``k`` lies in bank ``floor(k / 256) mod 2``. Cycles are counted as in `Offer
cycle`_, and an access in cycle ``c`` is clocked into the SRAM at that edge. A
chip step's cycles are numbered from 1, the cycle after it starts, and a stall
inside a step delays its later cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Access
     - Bank
     - Cycle
   * - pass-1 read of chip step ``j``
     - that of chip ``j``
     - the step's first cycle, ``n(j + 256) + 5`` in steady state
   * - pass-2 read of chip step ``j``, once pass 2 runs
     - that of chip ``j - 64``
     - the step's 17th cycle, ``n(j + 256) + 21`` in steady state
   * - write of chip ``k``
     - that of chip ``k``
     - ``n(k) + 2``, or ``n(k) + 3`` if an equalizer read takes the bank in
       cycle ``n(k) + 2``
   * - estimator read
     - that of the block it sweeps
     - any cycle that no equalizer read or write takes in that bank

A bank is enabled in no other cycle. Every read is made for exactly one
reader, the equalizer or the estimator, and its data reaches that reader's
data port two cycles after the request, through the reader's own read
register at that bank. The other bank is never read for it. The testbench's
chip-buffer check (``tests/run_cbuf_reads.sh``) compares every enable,
address and read with these rules on three of the testbench's runs.
