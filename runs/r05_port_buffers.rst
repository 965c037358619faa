R05 Port buffers and the wider tap search
=========================================

This run rebuilt the clock tree, routing and GDS of the R03 placement with two
changes in ``flow/cts_post.tcl``: the wider search for SRAM clock taps from
R04, and a buffer put back on every input port whose net reaches logic
directly. That second change answers R03's ``electrical`` miss on
``chip_ready``. It also buffers ``scan_en`` and ``test_mode``, whose nets had
a few loads without a buffer. Sign-off ran on it with ``--only
electrical,slack,clocks``, while R03's whole run was still going.

.. image:: r05_routed.png
   :width: 640

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R05
   * - global route overflow
     - 1 track on 1 edge
     - 0
   * - router violations
     - 0
     - 0
   * - setup WNS, slow (flow parasitics)
     - +0.702 ns
     - +0.698 ns
   * - hold WNS, slow and fast (flow parasitics)
     - +0.208 and +0.085 ns
     - +0.180 and +0.068 ns
   * - SRAM clock advance, slow corner
     - 0.366 to 0.598 ns
     - 0.450 to 0.533 ns
   * - hold buffers, and those in front of SRAM inputs
     - 357 and 196
     - 360 and 199
   * - design area
     - 1,734,488 um2
     - 1,735,150 um2
   * - sign-off ``electrical``
     - fails on ``chip_ready``
     - 19 of 20 items, the miss being the stale pending row
   * - sign-off ``slack``
     - passes
     - passes

The global route now ends without overflow, although nothing was aimed at
it: the repair after the tree takes a slightly different course, and the
tightest area is at 93% of what detailed routing can fill, against 95%. The
sign-off's quick run then reported that the pending row for
``port_buffers`` fails nothing any more, so the row was taken out.

Not checked in this run
-----------------------

DRC, LVS, IR drop and the rest of the whole run were left out. The layout
still comes from the synthesis of commit ``f9ddc06``.
