R12 Full covariance on the frozen outline, and the whole make signoff
======================================================================

The covariance is now taken at the phase of each tap (finding DR-13, and
DR-17 to DR-28 of the design review): the estimator keeps 250 chip-rate lag
words with twelve complex multiply-accumulates, the solver reads them in
place with two MACs and rows in pairs, the taps and the channel file live in
the decision memory, and the first-weights solve zeroes its small taps. The
layout was rebuilt from an empty build folder on the frozen outline, and
``make signoff THREADS=10`` ran from end to end at commit ``83d41ce`` (the
RTL of every later commit of this record is the same).

.. image:: r12_routed.png
   :width: 640

The picture is made by ``make routed-picture`` and reduced to 640 pixels and
32 colours for this record.

Size
----

Synthesis gave 87,148 cells and 14,298 flops, against 67,145 and 13,008 in
run R08 (per unit in the specification's size table). The estimator grew
from 12,173 to 24,105 cells and the solver from 14,534 to 22,712. A first
integration kept the channel file in 1,536 solver flops (88,393 cells and
15,687 flops); finding DR-21's fix moved it into the decision memory.

Placement and global routing
----------------------------

The starting utilization on the frozen die is 66.1% (cells as scan flops and
the SRAMs, ``make floorplan-check``), 62.2% in global placement, 68.4% after
detailed placement and 70.1% after the clock tree and repair. The worst
paths by unit after placement (ideal clocks, ``placed/paths_by_unit.rpt``)::

   unit                      worst slack under 1 ns  worst endpoint
   u_estimator                     0.556        183  u_estimator.tap[2][16]$_DFF_PP0_/D
   u_regenerator                   0.558         40  u_regenerator.add_next[6]$_DFFE_PP0P_/D
   u_output                        0.560         20  u_output.fifo_level[0]$_DFF_PP0_/D
   u_chip_buffer                   0.577        256  u_chip_buffer.eq_reg_a1_b0[5]$_DFFE_PP0P_/D
   u_solver                        0.592         97  u_solver.out1_i[25]$_DFF_PP0_/D

The estimator's worst path starts at the pilot scrambler and ends in a tap
sum, and the solver's at its combine stage. Global routing left no overflow
that detailed routing cannot take::

   Metal2          203208        103622           50.99%             0 /  1 / 10
   Metal3          410389        149850           36.51%             1 /  0 /  1
   Metal4          505580        214021           42.33%             0 /  1 /  2
   Metal5          699160        157073           22.47%             0 /  0 /  0
   TopMetal1          42268          3238            7.66%             0 /  0 /  0
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1252.8, 360.0) (1281.6, 388.8) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest area lies west of ``u_est_ram``, where the solver meets the
estimate SRAM's pins. Detailed routing ended with ``Number of violations =
0``, and the ECO stage found nothing to fix::

   eco: before setup WNS 0.407 ns, TNS 0.000 ns, hold WNS 0.084 ns, TNS 0.000 ns, 0 slew, capacitance or fanout violators
   eco: nothing to fix, the routed database is written out unchanged

The clock tree gives 1.772 to 1.930 ns of insertion at the slow corner
(0.157 ns of skew over 14,209 registers), the SRAM clock pins lead by 0.380
to 0.561 ns, and 218 hold buffers remain, 149 of them in front of 96 SRAM
input pins.

Sign-off
--------

The run's last line was::

   SIGNOFF FAIL maringa_ceq (not signed off): 27 passed; failed: mutants, rtl; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R08
     - R12
   * - setup WNS, func, slow
     - +0.652 ns
     - +0.286 ns
   * - hold WNS, func, slow / fast
     - +0.210 / +0.056 ns
     - +0.243 / +0.085 ns
   * - port skew
     - 0.061 ns
     - 0.060 ns
   * - synthesized cells / placed cells
     - 67,145
     - 87,148 / 97,498
   * - utilization (sign-off's figure)
     - 60.6%
     - 69.9%
   * - power on the workload, typical corner
     - 63.2 mW
     - 71.3 mW (clock 16.5 mW)
   * - static IR drop
     - 0.03%
     - 0.034% (0.41 mV)
   * - DRC, LVS, antennas, router
     - clean
     - clean (kit's extra and density rules not run)
   * - coverage, lines / branches
     - 99.2% / 98.6%
     - 99.3% / 98.2%
   * - mutants, all / control
     - 76.7% / 85%
     - 86.7% / 75% (26 of 30, 15 of 20)
   * - bench RTL simulation
     - 30 s
     - 31.4 s
   * - ``slip_cycles``
     - 0
     - 0

The mutant group failed only because its pending row still stood: the score
now passes both bars, and the row was removed after this run. Its nine
survivors are listed in ``signoff/pending``'s history and in the README.

The ``rtl`` group failed::

   fail registers: 381 of 14302 registers' next states differ from the RTL: u_solver.acc0_i[0], u_solver.acc0_i[10], ...

Every one of the 381 is in the solver's MAC pipeline (accumulators, row
results, hold registers, the gain sum and the tags ``take``, ``first``,
``last`` and ``conj``). The gate-level simulation of the bench on the
synthesized and final netlists passed all 24 runs, and sign-off's ``equiv``
group (final netlist against the synthesized one) passed. See the run's
follow-up below for the equivalence proof and what was done.

The project's own scripts after the sign-off command: the scan shift through
the nine chains (8 of 1,776 to 1,777 flops and the ring's 89), the four-state
reset check, the ring crossing test (130 trials), the chip-buffer read check,
the long runs (an overrun across the frame wrap, the start at frame chip
1,000 and an overrun across chip 65,536 on 272 blocks, 68,793 chips against
the model) and the view check passed. The floorplan check failed on its old
starting-utilization target of 56%. It now holds the die and core to the
frozen outline and the starting utilization to the specification's 66 +-
2% for the revised RTL, and passes.
