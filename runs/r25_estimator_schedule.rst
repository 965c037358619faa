R25 Estimator schedule
======================

The latch arrays of run R24 left the starting utilization at 57.5%, 1.5
points over the specification's 56%. The third attempt changes the largest
block of logic left, the estimator's twelve complex 8 by 8
multiply-accumulates, which sweep each block 21 times. Ten of them over 25
sweeps cover the same 250 lag words and 64 channel taps, each word in one
sweep, so every sum is the same exact sum and the block stays bit-exact.
The window narrows from four 16-bit fields to three (16 by 48 latches) and
one reference register goes. The model does not follow sweeps and did not
change. The layout was built from commit ``2658d6b`` with ``make final``,
and the release run R26 made the same layout from a clean clone.

.. image:: r25_routed.png
   :width: 640

The estimator must still end each block's sums within 8,192 cycles of the
writer completing the block, from which the solver's bounds and the first
load point follow. 25 sweeps of 256 chips are 6,400 reads, and nine
multipliers would need 28 sweeps and about 8,230 cycles, so ten is the
smallest count that fits. The bounds measured by ``tests/run_schedule.sh``
(Verilator, all seven schedule tests) and ``tests/run_estimator.sh``:

.. list-table::
   :header-rows: 1

   * - Bound
     - Twelve over 21 (R24's RTL)
     - Ten over 25
   * - block estimated within 8,192 cycles of the writer
     - 6,209 worst
     - 7,295 worst (7,305 in four states)
   * - the same at exactly 34 of 36 grants (``run_estimator.sh``)
     - 6,246
     - 7,341
   * - the same with grants denied beyond the specification
     - not measured
     - 7,740
   * - first solve within 9,216 cycles
     - 7,348
     - 7,348
   * - first weights before pass 1 of block 2
     - 4,899 cycles early
     - 3,867 cycles early
   * - 12-sweep slot solve within 36,512 cycles
     - 27,816
     - 27,816

The schedule bench aimed a reset into a tap read-modify-write by a fixed
offset, which the longer sweeps moved one cycle past it, so that test now
aims at the middle of the shorter of two measured bursts. The check itself
did not change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R25
   * - census of the estimator (um2)
     - 317,466
     - 270,195
   * - latches, and their area
     - 4,608, 125,411 um2
     - 4,352, 118,444 um2
   * - synthesized cells, and standard-cell area as scan flops
     - 78,725, 1,348,054 um2
     - 74,507, 1,296,378 um2
   * - starting and placed utilization (floorplan check)
     - 57.5% and 59.5%
     - 55.7% and 57.5%
   * - placed instances
     - 85,647
     - 80,903
   * - placed worst setup, ideal clocks
     - +0.297 ns
     - +0.028 ns
   * - setup after the tree, slow and fast
     - +0.208 and +2.055 ns
     - +0.160 and +2.070 ns
   * - hold after the tree, slow and fast
     - +0.226 and +0.100 ns
     - +0.229 and +0.098 ns
   * - global-route overflow after repair, and usage
     - 2 gcell edges, 30.2%
     - 6 gcell edges, 28.7%
   * - setup at sign-off, slow corner
     - +0.171 ns
     - +0.078 ns
   * - hold at sign-off, slow and fast
     - +0.210 and +0.056 ns
     - +0.268 and +0.074 ns
   * - shift setup at sign-off
     - +16.6 ns
     - +16.5 ns
   * - port skew
     - 0.114 ns
     - 0.083 ns
   * - placed cells and utilization (sign-off)
     - not run
     - 84,209 and 59.3%
   * - power on the workload, typical corner, and its clock network
     - 42.7 and 9.3 mW
     - 43.4 and 9.5 mW
   * - static IR drop, VDD and VSS
     - 0.028% and 0.026%
     - 0.033% and 0.028%

The sign-off figures are those of the release run R26, whose clean build
gave this layout byte for byte (the same synthesized netlist and routed
DEF). The starting utilization is now under 56%, so ``signoff/pending`` is
empty and the floorplan check passes without a listed miss.

The worst setup path at sign-off still starts in the iterate's latches and
ends in the solver's operand register ``b0_q``, through the conjugate's
rounding::

   setup/func/slow_1p08V_125C 0.0777 ns (at least 0), u_solver.u_iterate.g_word[10].latches[26]$_DLATCH_P_/Q to u_solver.b0_q[8]$_DFF_PP0_/D

Against release 1.2 (run R22) the three attempts gave up 0.344 ns of setup
slack in all, 0.093 ns of it in this run. The cause of that last step was
not looked into. Hold at the fast corner is 0.002 ns better. Power is 7.3 mW
lower than release 1.2's, and 0.7 mW higher than run R24's. The likely
cause, not measured apart, is that the estimator's multipliers now work
through 25 sweeps of a block instead of 21.

Checks
------

On this RTL sign-off's function checks passed (``--only
design,bench,coverage,mutants``: 16 of 16 runs, 100% and 80% of mutants,
99.4% of lines and 98.4% of branches), and so did its size, equivalence,
RTL, crossing and gatesim checks (24 of 24 netlist runs). The unit benches
of the solver, the regenerator and the estimator, the schedule checks,
``tests/run_long.sh`` (288 s), the ring crossing test and the scan shift
through the nine chains of the routed netlist passed. The release run R26
then passed every check again from a clean clone.
