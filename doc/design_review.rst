Maringa-CEQ design review
=========================

The plan was reviewed before design work began, by reviewers who had no part
in it and who had only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. Each finding was then fixed
in the specification. The table keeps the result. The last column names the
testbench run or the own run that covers the fix. Every bench run named here
passes on the RTL in sign-off and compares each output chip with the
reference model. Later work that changes the architecture is reviewed in
the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - DR-1
     - Single path, no noise, correct decisions. Pass 2 subtracts every
       respread chip, so the output despreads to zero on codes 1 to 15.
     - serious
     - The scaled respread chip ``K`` is added to pass-2 chip ``K`` before
       rounding (Output).
     - ``single_path``; ``make -C model check`` despreads the output and
       reproduces every symbol once the slot-0 weights are loaded. On the
       block-0 weights of blocks 2 to 4 the check fails (283 of 1,440 signs,
       426 before finding DR-12),
       which stays listed as a miss (see the specification's known
       limitations)
   * - DR-2
     - ``run`` lands at frame chip 1,000, or a core reset pulses mid-frame.
       The block takes that sample as chip 0, and the first word depends on
       the synchronizer.
     - serious
     - New port ``smp_frame``. Block 0 starts at the first flagged word after
       the preset, and a core reset clears ``run`` (Start of operation).
     - ``frame_late`` (run set at frame chip 36,400 within the time budget;
       ``tests/run_bench.sh --long`` starts at frame chip 1,000),
       ``reset_core``
   * - DR-3
     - ``chip_ready`` low for 150 cycles fills the FIFO, and the stall freezes
       its read side, which never drains. A load stall repeats a waiting chip
       about 58 times.
     - serious
     - Only the FIFO's write side is in the stall, and the full level keeps
       room for chips in flight (Output, Stall).
     - ``backpressure``, and the slot-0 load with a chip waiting in
       ``fullscale`` and ``noise9``
   * - DR-4
     - A registered ``chip_ready`` offers a chip again in the cycle after it
       was taken, so most chips leave twice.
     - serious
     - A chip transfers when ``chip_valid`` and ``chip_ready`` are high in the
       same cycle, and the registered copy feeds only the stall (Output).
     - ``backpressure``, ``workload``, sign-off port budget on
       ``chip_ready``
   * - DR-5
     - After a load stall, pass-2 reads of the fill bank meet the writer, and
       a prefetch puts 43 cycles between a read and its product.
     - serious
     - No prefetch. Equalizer reads have first priority, the writer waits at
       most one cycle, and each reader has its own read register (Schedule).
     - ``collide``, and the assertion ``a_read_to_product`` in the lane row,
       which checks that every equalizer read reaches its accumulator in six
       cycles, within the limit of seven
   * - DR-6
     - A slot at -9 dBFS sums 10.4 M against a 24-bit limit of 8.39 M, the
       matrix turns indefinite, and diverged weights are loaded.
     - serious
     - Products are rounded by 1 bit and block sums by 3 more, the solver
       normalizes by a block exponent, and a saturated solve is not loaded
       (Estimator, Solver).
     - ``fullscale``, ``noise9``, ``diverge`` (slot-0 solve saturates, old
       weights kept, status bit set), and ``ring`` on the case ``weak_path``
       (a block-0 solve whose terms pass 16 bits, but not its iterate, is
       loaded)
   * - DR-7
     - A ring reset alone copies defaults into the core and drops ``run``. A
       core reset after an even number of updates keeps defaults, or a
       ``ring_update`` at its release tears a field.
     - serious
     - The core ignores the toggle during a ring reset, and after either
       reset takes its level without copying (Resets).
     - ``reset_core``, ``reset_ring``, ``ring``
   * - DR-8
     - ``chip_ready`` low for 7,500 cycles drops 156 chips, so later symbols
       are 12 chips off and the code phase lags.
     - serious
     - The restart keeps the chip count, the code phase and the symbol
       alignment, and each dropped chip leaves as zero (Overrun and restart).
     - ``overrun`` (three drops at different chip phases). An overrun across
       a frame wrap needs about 1.4 million cycles and is not run
   * - DR-9
     - Lanes that own whole output chips need 32 cycles a chip at five lanes
       and 24 at six, so extra lanes gain nothing.
     - serious
     - The 64 products of a pass are cut into runs of ``ceil(64/LANES)``, and
       split outputs are added at the partial-sum move (Equalizer).
     - ``tests/run_lanes.sh``: 32, 26 and 22 cycles a chip at 4, 5 and 6
       lanes, every chip equal to the model's
   * - DR-10
     - The regenerator alone needs 2,048 flops and eight large multipliers,
       so the count is about 43,000 cells against 30,000.
     - serious
     - Code sums are stored in 6 bits and the amplitude is applied once. The
       table is rebaselined at 42,500 and corrected from the first synthesis
       (Size and lane count).
     - run R01: 66,535 cells at four lanes, unit by unit
   * - DR-11
     - With balanced clocks all 274 SRAM inputs miss hold by up to 0.46 ns,
       and the 256x48 access time was taken as 5.19 ns.
     - minor
     - The SRAM clock pins are clocked about 0.5 ns early, and 5.32 ns is
       stated (Timing budgets).
     - sign-off ``slack`` at the slow and fast corners in runs R03 and R06
       (hold met). In R06 the SRAM clock pins lead by 0.36 to 0.56 ns at the
       slow corner and 0.13 to 0.25 ns at the fast one, and 175 of the 479
       hold buffers stand on 107 SRAM input pins, because the fast-corner
       SRAM hold time exceeds the lead there (run R04)

Section names in the fix column are those of the Maringa-CEQ specification.

Second review
-------------

A second review of the plan, after the RTL freeze, worked five more cases
through it in the same way. Each was then run on the design as it stood. The
table keeps the cases that held and what was done. The runs named here pass
on the RTL unless the last column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - DR-12
     - A 10% pilot gives an equalizer gain of about 0.1. A chip sent as
       ``d`` and decided as ``e`` leaves as ``0.1 A d + 0.9 A e``, because the
       add-back ``4 Amp cs`` assumes unit gain, so the demodulator gets the
       wrong decisions of pass 1 back.
     - serious
     - The add-back is scaled by the gain ``G`` of the loaded coefficient file
       to the channel file, ``u[K] = rnd(cs[K] AG, 2)`` with
       ``AG = sat(rnd(Amp G, 10), 20)`` (Regenerator and cleaned samples).
     - ``make -C model check``, add-back check: on a 10% pilot, 10 dB
       three-path case at ``G`` of about 0.36, 45 of 45 wrongly decided
       symbols stay wrong with the old add-back and 3 of 45 with the new one.
       Every bench run compares each chip with the model. On the workload's
       channel at 8 to 12 dB the output can still have more errors than pass
       1 (known limitations)
   * - DR-13
     - Four equal paths at chips 0, 5, 10 and 15 need lags of 20 and 30
       half-chips, which the band cuts. The banded matrix is then
       indefinite and Gauss-Seidel diverges unless loading adds about a fifth
       of the diagonal, and paths 10 chips apart lose their cross term.
     - serious
     - None in this round. Keeping every lag needs 191 words an estimate,
       which two estimates in ``u_est_ram`` cannot hold. The case is open and
       listed (Known limitations).
     - ``model/check_banded.py`` fails: indefinite up to ``L = 64`` (-0.36 of
       the diagonal at ``L = 0``), and at ``L = 128`` 7.4 dB SINR against
       11.9 dB for the full MMSE weights. It passes on an in-band channel at
       ``L = 16``
   * - DR-14
     - Block 0 falls in a fade and the first solve is rejected. The lanes
       then run on reset coefficients, and the add-back sends the slicer's
       decisions on zero chips out as data until the slot-0 load.
     - serious
     - Until a run has weights, a rejected solve stops both passes and
       restarts them at the next load point's block, and the output carries
       zero chips up to chip ``256m + 15`` (First weights).
     - ``reset_core`` on the case ``first_fail``: chips 512 to 3855 zero,
       none before chip step 504 could run, model chips from 3856, status
       checked before and after the slot-0 load. The frozen RTL failed it
   * - DR-15
     - A ring update, then a ring reset just before the core's copy edge. The
       shadow returns to its defaults while the core copies it, so the core
       takes ``run`` cleared or a mixed word.
     - serious
     - The core stages the shadow and applies it three cycles later only if
       no ring reset was seen (Ring and configuration, Resets).
     - ``tests/run_ring_cdc.sh``, which forces synchronizer first stages to
       resolve a cycle late: 14 trials ended on the defaults on the frozen
       RTL, none now. ``reset_ring`` drops a ring reset between the staging
       and the copy and requires the old configuration to stay
   * - DR-16
     - An update while the core is in reset, or in its first cycles after,
       changes the toggle before the core looks. The core takes the level as
       seen, the update is lost, and the core never starts.
     - serious
     - The core returns a ready level, and the ring holds an update pending
       until it sees it (Ring and configuration, Resets).
     - ``reset_core`` (an update during the reset and one on the first ring
       edge after it), ``tests/run_ring_cdc.sh``: 36 of 52 updates were lost
       on the frozen RTL, none now


Full covariance
---------------

Finding DR-13 changed the estimator, the two small memories and the solver
after the freeze. The first revision of the plan kept every lag and summed it
over both sample phases, and it was reviewed once more (DR-17 to DR-20). The
reference model then showed that a lag summed over both phases is not the
covariance that the equalizer sees, because the half-chip stream is not
stationary from one phase to the next. Its 12-sweep weights fell 4.8 to
8.7 dB short of the exact MMSE weights at ``L = 32`` on the covariance check's
channels. The specification therefore takes each lag at the phase of its tap,
as four chip-rate streams, which needs 250 lag words. With the six SRAMs
that holds one estimate only, so the solver reads it in place and the
estimator pauses for it. That specification was reviewed again (DR-21 to
DR-28). The rows below name the test or run for each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - DR-17
     - The 3-sweep block-0 solve saturates on the full matrix and is not
       loaded. The first load point then stalls the passes while the writer
       overruns block 2, and the zero chips owed cannot leave.
     - serious
     - Before the first weights a rejected solve stops both passes until the
       next load point (First weights, finding DR-14), so no load point waits
       on a solve that has ended.
     - ``tests/run_schedule.sh`` and ``tests/run_bench.sh first_saturate`` on the
       case ``first_saturate`` (block 0 40 dB low): chips 512 to 3855 zero,
       model chips from 3856, saturation bit set and weights-loaded bit low
       until the slot-0 load
   * - DR-18
     - Eight more complex 8 by 8 multipliers at 3.5 cells a bit and a second
       16 by 16 MAC are about 15,000 cells, not 9,000, and about 72% placed
       on the frozen die.
     - serious
     - The size is taken from synthesis (Size and lane count).
     - Run R12: 87,148 cells and 14,298 flops, 21,000 cells more than run
       R08, the estimator 24,105 and the solver 22,712. The layout on the
       frozen die routes clean (see run R12 for utilization and the global
       router's congestion)
   * - DR-19
     - 22 sweeps of 256 chips are 5,632 reads a block, so a read bank is busy
       34 of 36 cycles while the estimator runs, not 19.
     - minor
     - The estimator's bound is stated: its last write of a block comes at
       most 8,192 cycles after the writer completed the block (Estimator).
     - ``tests/run_schedule.sh``: worst 7,293 cycles on the workload case with
       both passes running and ``chip_ready`` low 10% of the time, 7,295 over
       every run, with the 25 sweeps of ten multipliers (6,202 and 6,209 with
       21 sweeps of twelve)
   * - DR-20
     - At 2,400 cycles a sweep, 21 sweeps miss the load point, and more still
       read the estimate when the next estimate writes it.
     - minor
     - The sweep count is clamped to 12, and a solve's bound is stated
       (Solver).
     - ``tests/run_schedule.sh``: ring writes of 0, 12, 13 and 15 read back as
       written and run 1, 12, 12 and 12 sweeps. The field has 4 bits, so 255
       cannot be written. A 12-sweep solve takes 27,815 cycles against the
       bound of 36,512 and ends 21,025 cycles before its load point
   * - DR-21
     - The slot-1 solve ends in block 24, and block 24's sweeps write its
       taps into the decision memory before the slot-1 load point at chip
       step 6,392, so the load reads the next estimate's taps as its channel
       file.
     - serious
     - The code sums take 64 words (their span is 56 chips), and an accepted
       solve writes its channel file into the other 64 of the lower half,
       where the load reads it (Decision memory, Solver).
     - Every bench case that reaches a slot load compares each chip with the
       model; ``tests/run_long.sh`` loads 14 slots on 154 blocks, one of them
       late after an overrun; ``tests/run_schedule.sh`` checks that an accepted
       solve writes 64 channel-file words, a rejected one none, and that the
       load reads them in 64 consecutive cycles
   * - DR-22
     - The size and utilization after the revision were not restated.
     - serious
     - As DR-18.
     - As DR-18
   * - DR-23
     - The requirements put the taps and the covariance in the 256 x 48 SRAM
       and correlate every block. The taps now live in the decision memory,
       and 4 of every 10 blocks are not estimated.
     - serious
     - None possible with the six SRAMs: 250 lag words and 64 taps need 314
       words. Both are written into the known limitations with their cost.
     - Known limitations; the covariance check in ``make -C model check``
       runs on the shorter estimates
   * - DR-24
     - The specification bounded the block-0 solve at 3 sweeps of 3,000
       cycles and 512 more, looser than the requirement's one block.
     - minor
     - The block-0 solve is bounded at 9,216 cycles (Solver).
     - ``tests/run_schedule.sh``: 7,348 cycles
   * - DR-25
     - Stale figures: about 43,270 cycles for twelve sweeps, the solver
       reading lag words from the decision memory, one cycle in eight left
       free.
     - minor
     - Restated from the RTL (RTL structure, Floorplan).
     - ``tests/run_solver.sh`` prints the cycle figures that the
       specification quotes
   * - DR-26
     - Chip numbers are 16 bits. Past block 256 a difference of 32,768 or a
       block number taken mod 256 could put load points, estimates or the
       zero rule in the wrong place.
     - serious
     - None needed: every comparison is by difference within 32,768 chips,
       block phases are counted mod 10, and the regenerator's zero rule
       comes from a flush, not a comparison.
     - ``tests/run_long.sh``: an overrun across chip 65,536 on a 272-block
       case, 68,793 chips against the model
   * - DR-27
     - The first-weights test on the larger part drops a path 8 dB down at
       one carrier phase and keeps it at another.
     - minor
     - The size of a tap is the larger part plus half the smaller, and the
       threshold is 6/16 (Solver).
     - ``make -C model check``: a -8 dB path is kept at every phase from 0
       to 90 degrees (11 of 19 with the old rule); the single-path case
       reproduces every symbol on the first weights
   * - DR-28
     - At a low input level the normalized taps saturate, and the solve still
       loads distorted weights.
     - minor
     - A solve whose normalized taps saturate is rejected (Solver).
     - ``tests/run_bench.sh first_tap_clip``: a first solve rejected for its
       clipped taps alone, with zero chips and the saturation bit
   * - LA-1
     - A clear one cycle after a write of 0x34 to word 3, with 0xFF on the
       write data. Loading the staged data on a write alone leaves every word
       at 0x34, and loading the write data leaves 0xFF. The flop array gives 0.
     - medium
     - A clear stages zero and wins over a write in the same cycle (Latch
       arrays).
     - ``tests/run_latch_array.sh``: a clear with a write in the same cycle
       and right after writes; it fails on a wrapper whose data gate ignores
       the clear and on one whose word gates ignore the staged clear
   * - LA-2
     - The read budget. The falling edge reaches the word gates about 1.1 ns
       after the clock pin at the slow corner, and the latch takes 0.5 ns, so
       about 1.8 ns remain where the plan gave half a period. A 64-to-1 select
       takes 1.45 ns, and a 17-bit sum after it misses.
     - medium
     - The budget is derived in the specification. Readers register the
       select's output, but for the solver's iterate, which forms one operand
       sum first and meets timing.
     - ``make latch-report`` on run R24's routed layout: paths from the
       latches +0.206 ns at the slow corner
   * - LA-3
     - The regenerator's convolution and the estimator's multiply-accumulates
       read the arrays through multipliers in the half cycle after the falling
       edge. A complex multiply-accumulate takes about 7 ns.
     - high
     - The regenerator reads into head registers and the estimator into its
       reference registers, each straight from the select, a cycle ahead of
       the multipliers (Channel file, Sample window).
     - ``make latch-report`` on run R24; ``tests/run_regenerator.sh`` and
       ``tests/run_estimator.sh`` for the latency
   * - LA-4
     - After a shift every word holds the same value, so one capture pulse
       cannot show a stuck select line or word enable.
     - medium
     - Two capture pulses with ``scan_en`` low before the last shift cycle's
       falling edge, a latch model for the pattern generator, and the
       coverage of the latches stated as unmeasured (Latch arrays).
     - None: no pattern generator is run. ``tests/run_latch_array.sh``
       checks that every word reads alike after a shift and that writes work
       again
   * - LA-5
     - The requirements ask for full scan, and 4,608 storage bits leave the
       chains.
     - medium
     - A written departure for area. Every flip-flop stays a scan flop on a
       chain (Latch arrays).
     - Sign-off's structure check lists the latches by name; the floorplan
       check fails on any latch outside an array (seen on a stray latch)
   * - LA-6
     - Back-to-back writes to two words of a netlist built from kit cells.
       A zero-delay simulation with the kit's primitive models lets word 0
       take word 1's data at the closing edge.
     - low
     - Netlist simulations of the arrays use Liberty-derived models (Latch
       arrays).
     - Sign-off's gatesim on the synthesized and final netlists
   * - LA-7
     - The specification still put the iterate, the window and the channel
       file in flops, and the arrays that it named had no detail.
     - medium
     - Iterate storage, Channel file, Sample window and Area recovery
       rewritten.
     - Reading the specification
   * - LA-8
     - The channel file's chains had no select, so the array adds one, and
       its saving per bit is well under the 36 um2 that a latch saves.
     - low
     - The net saving of each array is stated from the census (Area
       recovery).
     - ``make census`` in runs R24 and R25
   * - LB-1
     - After a stall, chip steps run back to back at 32 cycles, so three
       equalizer reads can fall in one 36-cycle window and the estimator gets
       33 of 36, not at least 34.
     - low
     - The floor is 15 of 16 cycles, 34 of 36 is the average, and the sweeps
       end within about 7,390 cycles at the floor (Estimator).
     - ``tests/run_estimator.sh``, which also denies grants beyond the
       specification and ends within 7,740 cycles of the 8,192
   * - LB-2
     - The first cleaned sample after a slot load waits for the first
       convolution on the new channel file, which begins at least five
       cycles after the load's last request, so a load costs more than 64
       cycles.
     - low
     - The pipeline stands 121 cycles behind the air after a load at four
       lanes (99 at five, 95 at six), recovered in 31 chips (10, 7) (Stall).
     - The bench's ``workload`` keeps pace across the first-weights load
       (slip 0), and ``tests/run_long.sh`` crosses slot loads against the
       model
   * - LB-3
     - The area recovery text still counted twelve multiply-accumulates and
       the iterate and channel file among the flops.
     - low
     - Rewritten with the census of runs R24 and R25 (Area recovery).
     - Reading the specification
   * - LB-4
     - The window's two-pulse capture test reads the word written one pulse
       before only when the sweep's smallest delay is one chip.
     - low
     - Sweeps 1 and 2 serve that test; a larger delay ``e`` needs ``e + 1``
       pulses (Estimator).
     - None: no pattern generator is run
   * - DC-1
     - The revised iterate read put a 2-to-1 forwarding mux after the 64-to-1
       select, so the half period after the falling edge held the select, the
       mux and the duty-cycle range (1.45 + 0.362 ns of about 1.8 ns).
     - medium
     - The forwarding is gone. ``iterate_word`` takes the select's output
       alone, and the pair schedule requests every word at least a cycle
       before it is addressed, which the assertion ``a_word_settled``
       checks (Solver, Iterate storage).
     - ``make duty-report`` on run R29's routed layout: the iterate's reads
       end only at ``iterate_word``; ``tests/run_solver.sh``, whose logs
       equal release 1.3's, cycle counts included; a schedule with the last
       term one slot earlier fails ``a_word_settled`` (run R29)
   * - DC-2
     - After a shift with ``scan_en`` low before the last falling edge, the
       decoded staging can name several words, so not every word holds the
       same value, as the specification said.
     - low
     - The words that the shifted-in request names take the last staged
       data and the others keep the one before (Latch arrays).
     - None: no pattern generator is run
   * - DC-3
     - The specification gave no cycle of the iterate read or the row-end
       request and did not say that the solver's pipeline never holds. A
       hold, or a term one slot earlier, would read a stale word.
     - low
     - The cycles from issue, the slots of the row ends and the last term,
       and the rule that a word is requested a cycle before it is read are
       given (Solver, Iterate storage).
     - ``a_word_settled`` in every simulation of the solver; the variant
       with the last term in slot 7 fails it (run R29)
   * - DD-1
     - The read budget of the latch arrays mixed two assumptions about the
       reader's clock, left out the reader's setup, and pointed to a
       margin that the Duty cycle section did not give.
     - medium
     - The budget is derived once from run R26's worst read path (Latch
       arrays), and the Duty cycle section gives each array's worst slack
       at both edges from the routed layout.
     - ``make duty-report`` in runs R29 and R30
   * - DD-2
     - ``a_word_settled`` fails only when a word is requested in the cycle
       that it is read. A term moved two slots earlier would read the
       previous sweep's word with the assertion silent.
     - low
     - The specification says that the assertion shows only that the words
       read are those of the read one cycle later, and that the
       Gauss-Seidel order rests on the schedule and the model check
       (Solver, Iterate storage).
     - ``tests/run_solver.sh``: every row end against the model
   * - DD-3
     - "A pair's other terms read words of earlier frames" was false: the
       previous pair's row ends are requested in the current frame, and the
       slots that decide the margin were not given.
     - low
     - The slots of the row ends and of the first terms that read them are
       given, 35 and 44 cycles apart (Solver, Iterate storage).
     - ``tests/run_solver.sh``: every row end against the model
   * - DD-4
     - The cycle of the iterate's clear after a failed solve, against row
       ends still in the pipeline, was not specified.
     - low
     - The solver empties its pipeline before it takes the gain terms or
       finishes, and a stop drops the operations in flight (Solver,
       Iterate storage).
     - ``tests/run_solver.sh``: solves after a saturated and a failed solve
       start from a cleared iterate in the model and match it
   * - DD-5
     - The rule that every reader registers the select's output directly
       contradicted the sample window's zero gate.
     - low
     - The rule names the window's zero gate (Latch arrays).
     - ``make duty-report``: the window's reads in runs R29 and R30
