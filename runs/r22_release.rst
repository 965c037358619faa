R22 Release 1.2
===============

Release 1.1 (run R20) had moved every signal pin inside its side, and the
pins of a released block stay where they were. Commit ``c67899c`` fixed each
pin at its release 1.0 place, and run R21 built and checked that layout in
parts. This run releases it.

The release run was made from a clean clone of commit ``7a22749`` with an
empty build folder. ``make signoff THREADS=8`` rebuilt the layout to the
filled GDS and ran the whole sign-off and the project's own scripts (61 min
19 s). ``signoff run signoff/maringa_ceq.toml --release -j 10`` then ran on
the same build (44 min 8 s).

The synthesized netlist is byte for byte release 1.1's, and the final DEF
and netlist are byte for byte run R21's, so ``r22_routed.png`` is a copy of
R21's picture.

.. image:: r22_routed.png
   :width: 640

``make signoff`` ended::

   SIGNOFF PASS maringa_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``--release`` ended::

   SIGNOFF PASS maringa_ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every one of the 85 signal pins of the abstract has the layer, shape and
place that it had in release 1.0's abstract (run R17). The floorplan check
passed with the starting utilization reported as a listed miss::

   check_floorplan: LISTED MISS: starting utilization 61.7% (1467218 um2 cells as scan flops, 318292 um2 SRAMs) within 56.0 +- 2.0% (utilization ...)
   check_floorplan: placed utilization 63.8% with 83188 instances

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R20)
     - Release 1.2 (R22)
   * - synthesized cells and flops
     - 75,798 and 13,774
     - 75,798 and 13,774
   * - starting and placed utilization (floorplan check)
     - 61.7% and 63.8%
     - 61.7% and 63.8%
   * - placed cells and utilization (sign-off)
     - 85,648 and 65.5%
     - 85,743 and 65.4%
   * - routed, the flow's own parasitics (ECO stage)
     - +0.536 ns setup, +0.088 ns hold
     - +0.470 ns setup, +0.092 ns hold, nothing to fix
   * - setup at sign-off, slow corner
     - +0.404 ns
     - +0.422 ns
   * - hold at sign-off, slow and fast
     - +0.244 and +0.068 ns
     - +0.254 and +0.072 ns
   * - scan shift, setup and hold
     - +28.7 and +0.068 ns
     - +28.6 and +0.072 ns
   * - port skew, mean ``clk_core`` arrival at the slow corner
     - 0.068 ns, 1.81 ns
     - 0.084 ns, 1.74 ns
   * - wire length
     - 4,224,350 um
     - 4,258,554 um
   * - power on the workload, typical corner, and the clock network
     - 51.3 and 11.1 mW
     - 50.7 and 10.6 mW
   * - static IR drop, VDD and VSS
     - 0.031% and 0.027%
     - 0.031% and 0.032%
   * - DRC (main deck, filled GDS), LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - lines and branches covered
     - 99.4% and 98.4%
     - 99.4% and 98.4%
   * - mutants, all and control, in ``make signoff`` and ``--release``
     - 100% and 80% in both
     - 100% and 80% in both

The pins cost nothing against release 1.1: setup and hold slack both rose a
little, and the placed path that missed at ideal clocks in run R21 (-0.071
ns, chip buffer to ``u_broadcast.bc_sample``) was mended by the repair after
the tree, as there. The bench's RTL simulation took 37.4 s in ``make
signoff`` and 39.6 s in ``--release``, under the 40 s aim. The ``--release``
run passed its record check against the figures that ``make signoff`` had
recorded in ``runs/signoff.csv`` (17 figures within 2%), and that file is
committed from the release clone.

The control-logic survivors are the four of every draw so far: the
regenerator's flush, the solver's channel-write request, ``m2_slot`` in a
lane without a reset, and a sequencer flush term. The project's own scripts
after the sign-off command all passed: the scan shift through the nine
chains (1,710 to 1,711 flops on the core chains, 89 on the ring's), the
four-state reset check, the ring crossing test, the chip-buffer read check,
the long runs, the schedule checks, the first-weights cases, the view check
and the floorplan check.
