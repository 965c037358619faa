R06 Whole flow and sign-off on the fixed RTL
============================================

The whole flow from synthesis to GDS on the RTL of commit ``4541bea``, with
the clock tree, routing and hand-off stages of the work tree (``make final
clock-report routed routed-picture views THREADS=8``, 4 min 55 s), followed by
a whole sign-off run (``make signoff THREADS=8``). The layout is the one of
R05 in every setting, so the picture is not repeated.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesis
     - 64,960 cells, 12,739 registers, estimate +0.10 ns
   * - placement, worst setup slack (ideal clocks)
     - +0.148 ns
   * - ``clk_core`` tree as built
     - latency 1.693 to 1.795 ns, skew 0.103 ns
   * - ``clk_core`` after repair, slow corner
     - insertion 1.777 to 2.131 ns (mean 1.872), skew 0.354 ns
   * - ``clk_core`` after repair, fast corner
     - insertion 0.824 to 0.958 ns (mean 0.869), skew 0.134 ns
   * - SRAM clock advance, slow and fast
     - 0.357 to 0.560 ns, and 0.131 to 0.250 ns
   * - hold buffers, and those in front of SRAM inputs
     - 479, and 175 on 107 pins
   * - global route overflow
     - 0
   * - router violations, antenna nets
     - 0, 0
   * - setup WNS, slow (flow parasitics)
     - +0.790 ns
   * - hold WNS, slow and fast (flow parasitics)
     - +0.182 and +0.059 ns

The skew after repair comes from the partial sums of lane 0
(``g_pass[0].g_position[2].g_sum.value``), which the repair clocks about 0.26
ns late to help a setup path. No port register is among them. Only 177 tree
nets could take an SRAM clock pin in this tree, against 587 in R03, and
``u_est_ram`` found no tap nearer its aim than 0.357 ns ahead.

Sign-off
--------

The run took 36 minutes with ``-j 8``. Its last line was::

   SIGNOFF OPEN maringa_ceq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every layout check passed: placement, grid, antennas, routing, DRC with no
marker, LVS, IR drop, electrical (``chip_ready`` now has its buffer), slack in
both modes at every corner, clocks and power. The ``rtl`` check, which failed
in R03 on a netlist older than the RTL, passes on this synthesis. The one open
item is the testbench's mutant score, 83.3% (25 of 30 caught, 3 proved
equivalent) against 85%, which stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - setup WNS, func, slow
     - +0.785 ns
   * - hold WNS, func, slow and fast
     - +0.200 and +0.076 ns
   * - hold WNS, shift, fast
     - +0.076 ns
   * - clock skew and latency
     - 0.375 and 1.723 ns
   * - port skew
     - 0.085 ns
   * - clock slew at the registers, typical
     - 62 ps
   * - static IR drop
     - 0.44 mV (0.04%)
   * - power, typical corner
     - 60.4 mW
   * - utilization
     - 58.7%
   * - cell area
     - 1,397,821 um2
   * - signal wire length
     - 3,693,165 um
   * - router and DRC markers
     - 0 and 0

The figures were written to ``runs/signoff.csv`` by ``--record``.

Not checked in this run
-----------------------

KLayout's extra DRC rules and the density rules were not run. The IR drop is
judged with feed points every 100 um along the TopMetal1 straps, an assumed
pitch for the modem top's TopMetal2 straps, and its very small figure rests on
that assumption. The hold margin that the SRAM inputs need at the fast corner
is still met with delay cells, not by the early SRAM clock alone (R04).
