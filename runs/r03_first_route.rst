R03 First route and sign-off
============================

The first run from the R02 placement through the clock tree, global and
detailed routing, fill cells and the GDS merge, followed by one whole
sign-off run (``make final routed clock-report THREADS=8``, then ``make
signoff``). The flow scripts are those of commit ``f9ddc06`` with the clock
tree, routing and hand-off stages of the work tree added. The synthesized
netlist is the one of R01, so RTL edits made after it are not in this layout.

.. image:: r03_routed.png
   :width: 640

The picture is made by ``make routed-picture`` at 800 pixels and reduced to
32 colours for this record.

Clock tree
----------

Before the tree is built the six SRAM clock pins are taken off ``clk_core``.
After it, each gets a ``sg13g2_buf_8`` beside its pin, fed from the ungated
tree net whose arrival comes closest to 0.5 ns before the mean register
arrival, among nets that still have room under the fanout limit of 8. The
constraints are then read again, so that the port budgets count from the mean
arrival of the built tree, and timing is repaired with a hold margin of
0.1 ns. The figures below are from ``scripts/clock_tree.tcl`` with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk_core`` registers
     - 12,618
     - 12,618
   * - insertion delay, min, mean, max
     - 1.705, 1.755, 1.811 ns
     - 0.781, 0.828, 0.882 ns
   * - skew (late arrivals)
     - 0.106 ns
     - 0.101 ns
   * - SRAM clock advance
     - 0.366 to 0.598 ns
     - 0.151 to 0.246 ns
   * - ``clk_ring`` insertion delay and skew
     - 0.616 and 0.002 ns
     - 0.290 and 0.004 ns
   * - largest fanout on a clock net
     - 8
     - 8

The builder made 2,338 buffers for ``clk_core`` in 9 to 10 levels and 17 for
``clk_ring``. Repair after the tree inserted 308 hold buffers, and 49 more at
global routing.

Routing
-------

Global routing ended with one Metal2 edge one track over (capacity 8, usage 9)
in lane 3 near (277, 522) um, after the repair's incremental reroute. The
first full route had none. Global-route adjustments of 0.6 and 0.55 on Metal2,
0.45 on Metal3, 0.1 on Metal4 and Metal5, no critical-net ordering, no
non-default rules on the clock nets, and one site of padding were each tried on
the saved database, and none cleared it. Detailed routing was started anyway,
because it takes 10 s here, and it ended with no violation.

::

   [INFO GRT-9011] Tightest area (662.4, 302.4) (691.2, 331.2) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3908177 um.
   Total number of vias = 623907.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (``make routed``)
     - Sign-off
   * - setup WNS, func, slow
     - +0.702 ns
     - +0.622 ns
   * - hold WNS, func, slow
     - +0.208 ns
     - +0.233 ns
   * - hold WNS, func, fast
     - +0.085 ns
     - +0.076 ns
   * - hold WNS, shift, fast
     - not run
     - +0.076 ns
   * - clock skew and latency (sign-off's figures)
     - 0.106 and 1.755 ns
     - 0.154 and 1.620 ns
   * - port skew
     - not run
     - 0.058 ns
   * - static IR drop
     - not run
     - 0.42 mV (0.03%)
   * - power, typical corner
     - not run
     - 55.8 mW

Of the 357 hold buffers, 196 stand in front of 113 SRAM input pins (DR-11).
The early SRAM clock does not clear the SRAM input hold at the fast corner,
where it is only about 0.2 ns ahead (R04).

Sign-off
--------

The run took 63 minutes with ``-j 8``, most of it in the ``rtl`` check. Its
last line was::

   SIGNOFF FAIL maringa_ceq (not signed off): 26 passed; failed: mutants, rtl, electrical, record; not applicable: frozen, rebuilt, levels, faults

DRC (no marker), LVS, routing, antennas, the grid, IR drop, slack in both
modes at every corner, clocks, power and the gate-level runs passed. The
misses were these:

* ``electrical``: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: chip_ready``. Placement repair had taken out the input buffer of
  ``chip_ready``. ``flow/cts_post.tcl`` now buffers every input port whose net
  reaches logic directly, and keeps that buffer (R05).
* ``rtl``: 1,486 of 10,379 registers' next states differ from the RTL, and
  1,439 registers on each side have no partner. The layout is built from the
  synthesis of commit ``f9ddc06``, while the RTL in the work tree had been
  edited since, so this compares two versions of the design.
* ``mutants``: 80% caught (24 of 30, 4 proved equivalent) against 85%. The
  survivors are in registers without a reset and in the stop and flush logic,
  which is work for the testbench.
* ``record``: ``runs/signoff.csv`` had no row yet. ``make signoff`` now runs
  with ``--record``.

Not checked in this run
-----------------------

KLayout's extra DRC rules were left out (``[decks] extra_rules = false``), as
at a release of this size. The drop is judged with feed points every 100 um
along the TopMetal1 straps, which stands in for the modem top's straps.
