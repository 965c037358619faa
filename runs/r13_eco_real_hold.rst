R13 ECO stage on a real hold miss
=================================

Run R10 showed the ECO stage's repair only on a forced target, because no
routed database of the design then missed a limit. With the full covariance
in (run R12's RTL, commit ``83d41ce`` and later, RTL unchanged), the layout
was built once more with the router's own hold repair held to a margin of
zero and its incremental repair after global routing skipped::

   make final HOLD_SLACK_MARGIN=0 SKIP_INCREMENTAL_REPAIR=1 THREADS=4

Both are flow settings that a faster turn would use, and the ECO stage reads
the same ``HOLD_SLACK_MARGIN``, so it repaired to zero slack as well. The
routed database of this build missed hold by 2 ps at the fast corner, at a
data input of the estimate SRAM. The stage's own lines were::

   eco: before setup WNS 0.604 ns, TNS 0.000 ns, hold WNS -0.002 ns, TNS -0.002 ns, 0 slew, capacitance or fanout violators
   eco: 63 nets rerouted
   eco: 32 cells added, 0 resized, 0 moved, 0 removed
   eco: after setup WNS 0.604 ns, TNS 0.000 ns, hold WNS 0.025 ns, TNS 0.000 ns, 0 slew, capacitance or fanout violators

and the repair itself read::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -0.002 |  -0.002 | u_est_memory.u_est_ram.u_macro/A_DIN[40]
       final |       0 |      32 |            0 |    +0.0% |   0.026 |   0.000 | u_chip_buffer.u_cbuf_a1_b0.u_macro/A_DIN[11]
   [INFO RSZ-0032] Inserted 32 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure (stage's extraction)
     - Before the stage
     - After the stage
   * - setup WNS, slow
     - +0.604 ns
     - +0.604 ns
   * - hold WNS, fast
     - -0.002 ns
     - +0.025 ns
   * - hold TNS
     - -0.002 ns
     - 0
   * - cells added
     -
     - 32 hold buffers
   * - nets rerouted
     -
     - 63, router violations 0

The stage repaired the miss on the routed database with incremental
placement and routing, and the GDS, the views and the routed check were made
from its output as in every run. Sign-off was not run on this build, and
its figures are the stage's own extraction, not sign-off's. The release flow
keeps the margin of 0.1 ns (run R12), where the stage finds nothing to fix.
