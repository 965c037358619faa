R01 First synthesis at four lanes
=================================

The first synthesis of the full RTL, at ``LANES`` = 4 and 7.233 ns against the
slow corner, from commit ``f9ddc06`` (``make synth``). It counts the cells of
every unit against the plan's size table, as finding DR-10 asks.

Result
------

The netlist has 66,541 cells, 12,702 of them registers, and 1,449,520 um2 of
cell area. Synthesis estimates the 7.233 ns clock met with 0.17 ns to spare,
its latest path running inside the estimator's read-modify-write word select.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Cells
     - Planned flops
     - Flops
   * - four lanes and the lane row
     - 14,400
     - 20,133
     - 3,100
     - 3,972
   * - regenerator, broadcast and sequencer
     - 5,500
     - 12,324
     - 2,300
     - 2,561
   * - estimator and estimate memory
     - 8,500
     - 12,531
     - 1,500
     - 1,297
   * - solver
     - 8,500
     - 13,898
     - 2,200
     - 3,135
   * - despreader and decision memory
     - 3,000
     - 3,402
     - 900
     - 767
   * - input, chip buffer, output, ring, configuration, resets, top
     - 2,600
     - 4,247
     - 800
     - 970
   * - total (the six SRAMs aside)
     - 42,500
     - 66,535
     - 10,800
     - 12,702

Diagnosis
---------

The plan counted about 3.5 cells a multiplier bit, but the flops all carry a
reset and many registers take an enable mux, since the kit has no enable
flop. The solver's iterate alone is 2,048 flops with a 64-way read mux of
32 bits (about 1,800 cells), and its four 16 by 16 multipliers are about
3,900 cells. The regenerator holds the 1,536-bit channel file and the code-sum
window, and its convolution needs four 12 by 6 complex multipliers.

Decision
--------

The count is already more than twice the requirement's estimate of 30,000 at
the smallest lane count, so ``LANES`` stays at 4. Nothing was cut or padded.
The planned size in the specification is corrected to this run, and the
locked ceiling of 85,000 cells holds with 22% to spare.
