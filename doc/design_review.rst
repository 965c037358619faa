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
       block-0 weights of blocks 2 to 4 the check fails (426 of 1,440 signs),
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
       which checks every equalizer read against the seven-cycle limit
   * - DR-6
     - A slot at -9 dBFS sums 10.4 M against a 24-bit limit of 8.39 M, the
       matrix turns indefinite, and diverged weights are loaded.
     - serious
     - Products are rounded by 1 bit and block sums by 3 more, the solver
       normalizes by a block exponent, and a saturated solve is not loaded
       (Estimator, Solver).
     - ``fullscale``, ``noise9``, ``diverge`` (slot-0 solve saturates, old
       weights kept, status bit set)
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
