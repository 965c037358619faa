R14 RTL check and equivalence mended, and the first SIGNOFF PASS
==================================================================

Run R12 failed sign-off's ``rtl`` check on 381 registers of the solver, and
the equivalence prover gave no answer on its placed netlist. Three RTL
changes answer both, and none of them changes a bit of what the block
computes:

- The solver's one-bit pipeline tags (``take0``, ``take1``, ``first``,
  ``last``, ``conj``, ``tap_valid``, ``load_valid``) are declared as packed
  vectors. Sign-off reads the RTL through Yosys's SystemVerilog front end,
  which turns a one-bit unpacked array such as ``logic take0 [8]`` into a
  packed vector in reverse order (``take0[0]`` becomes bit 7). A four-stage
  shift register written that way and read by the same script showed the
  reversal. Sign-off pairs registers by name, so the tags of the netlist met
  the wrong RTL bits, and every register that reads a tag differed.
- The regenerator registers only bits 31 to 11 of the amplitude product,
  the bits that its rounding reads. Synthesis had removed the other 14 as
  unread, and the prover found no relation for them.
- The estimator's first-sweep address table has 16 entries for its 4-bit
  index, so that no read falls off its end (synthesis warning SV-276).

The bench (14 runs of ``tests/run_bench.sh``) passed on the changed RTL
before the layout. The layout was rebuilt by ``make final THREADS=8`` (3 min
44 s) at commit ``05b5bd5``, the prover ran by ``make equivalence``, and
``make signoff THREADS=10`` ran the whole sign-off and the project's own
scripts on it (49 min 47 s).

.. image:: r14_routed.png
   :width: 640

The picture is made by ``make routed-picture`` and reduced to 640 pixels and
32 colours for this record.

Equivalence
-----------

The prover answered EQUIVALENT on the placed netlist against the RTL in
59 s, with scan held off and the scan outputs taken off both sides. The
``equivalence`` row left ``signoff/pending``, and CI runs the step again.

Placement and routing
---------------------

Synthesis gave 87,231 cells and 14,298 flops. The starting utilization is
66.1%, and 68.2% after detailed placement (``make floorplan-check``). The
worst paths by unit after placement, with ideal clocks::

   unit                      worst slack under 1 ns  worst endpoint
   u_chip_buffer                   0.381        256  u_chip_buffer.est_reg_a0_b0[4]$_DFFE_PP0P_/D
   u_solver                        0.468        138  u_solver.out1_i[25]$_DFF_PP0_/D
   u_estimator                     0.523        211  u_estimator.u_lags.sum_i[1][23]$_DFF_PP0_/D
   u_output                        0.598         17  u_output.fifo_level[0]$_DFF_PP0_/D

Global routing::

   Metal2          203208         99647           49.04%             0 /  1 /  3
   Metal3          410389        151416           36.90%             1 /  0 /  1
   Metal4          505580        205924           40.73%             0 /  1 /  1
   Metal5          699160        158377           22.65%             1 /  0 /  1
   TopMetal1          42268          3117            7.37%             0 /  0 /  0
   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

Detailed routing ended with ``Number of violations = 0``, and the ECO stage
found nothing to fix::

   eco: before setup WNS 0.481 ns, TNS 0.000 ns, hold WNS 0.082 ns, TNS 0.000 ns, 0 slew, capacitance or fanout violators
   eco: nothing to fix, the routed database is written out unchanged

The clock tree gives 1.606 to 1.751 ns of insertion at the slow corner
(0.145 ns of skew over 14,209 registers), the SRAM clock pins lead by 0.422
to 0.572 ns, and 214 hold buffers remain, 157 of them in front of 112 SRAM
input pins.

Sign-off
--------

The run's last line was::

   SIGNOFF PASS maringa_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R12
     - R14
   * - setup WNS, func, slow
     - +0.286 ns
     - +0.432 ns
   * - hold WNS, func, slow / fast
     - +0.243 / +0.085 ns
     - +0.238 / +0.078 ns
   * - port skew
     - 0.060 ns
     - 0.046 ns
   * - synthesized cells / placed cells
     - 87,148 / 97,498
     - 87,231 / 97,932
   * - utilization (sign-off's figure)
     - 69.9%
     - 70.0%
   * - power on the workload, typical corner
     - 71.3 mW
     - 70.9 mW (clock 16.1 mW)
   * - static IR drop, VDD / VSS
     - 0.034%
     - 0.084% / 0.036% (1.01 mV at a hold buffer in the north-west corner)
   * - DRC, LVS, antennas, router
     - clean
     - clean (kit's extra and density rules not run)
   * - coverage, lines / branches
     - 99.3% / 98.2%
     - 99.3% / 98.2%
   * - mutants, all / control
     - 86.7% / 75%
     - 86.7% / 75% (26 of 30, 15 of 20)
   * - RTL against the final netlist
     - 381 registers differ
     - passed, 1,281 of 43,912 points on 20,000 random cycles
   * - ``slip_cycles``
     - 0
     - 0

The ``rtl`` check proved all but 1,281 compare points (the despreader's
write data, the lanes' products and other multiplier outputs), which rest on
its random cycles, as its note says. The four mutant survivors are the
equalizer's bank select (``rtl/ceq_chip_buffer.sv``, an extra read of a bank
that nothing takes, caught outside sign-off by ``tests/run_cbuf_reads.sh``),
bit 23 of the regenerator's odd accumulator on a flush, the solver's
saturation test at row ends inverted, and the solver's ``heads_ready``
inverted. No better test has been written for the last three.

The project's own scripts after the sign-off command all passed: the scan
shift through the nine chains, the four-state reset check, the ring crossing
test, the chip-buffer read check, the long runs (an overrun across the
frame wrap, the start at frame chip 1,000 and an overrun across chip 65,536
on 272 blocks), the schedule checks, the first-weights cases, the floorplan
check and the view check.
