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
