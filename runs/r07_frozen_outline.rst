R07 Frozen outline and the whole make signoff
=============================================

The layout moved to the outline that the frozen RTL (commit ``4541bea``)
gives at 56% starting utilization and 1.3:1, and ``make signoff THREADS=12``
ran on it from end to end: the flow from the placement stage to GDS and the
hand-off views, the whole sign-off run, the scan shift through every chain,
the four-state reset check, the floorplan and scan check and the clock-tree
report. The supply feed points were taken again from the routed DEF
(``scripts/feed_points.py``), since the straps moved with the outline.

.. image:: r07_routed.png
   :width: 640

The picture is made by ``make routed-picture`` and reduced to 640 pixels and
32 colours for this record.

Outline
-------

The frozen netlist has 1,300,883 um2 of cells with every flop counted as a
scan flop, and the SRAMs 318,292 um2. Over 0.56 that is 2.89 mm2, a core of
1,939.20 by 1,493.10 um and a die of 1,959.36 by 1,515.78 um, against
1,968.00 by 1,523.34 um in R02 to R06 (``scripts/outline.py``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - placement, worst setup slack (ideal clocks)
     - +0.148 ns
     - +0.504 ns
   * - ``clk_core`` insertion, slow corner (min, mean, max)
     - 1.777, 1.872, 2.131 ns
     - 1.754, 1.807, 1.917 ns
   * - ``clk_core`` skew, slow and fast
     - 0.354 and 0.134 ns
     - 0.164 and 0.086 ns
   * - SRAM clock lead, slow and fast
     - 0.357 to 0.560, 0.131 to 0.250 ns
     - 0.448 to 0.528, 0.192 to 0.224 ns
   * - hold buffers, and those on SRAM input pins
     - 479, and 175 on 107 pins
     - 264, and 178 on 104 pins
   * - global route
     - no overflow
     - 3 gcell edges 3 tracks over the adjusted capacity, all with free tracks
   * - router violations, antenna nets
     - 0, 0
     - 0, 0

The global router's last report reads::

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   Total          1860593        505276           27.16%             0 /  2 /  3

Detailed routing was let run on this, because the edges are over the
adjusted capacity only and the previous layouts routed clean from the same
settings. It ended with ``Number of violations = 0``.

Sign-off
--------

The run took 37 minutes in all with ``-j 12``. Its last line was::

   SIGNOFF OPEN maringa_ceq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R06
     - R07
   * - setup WNS, func, slow
     - +0.785 ns
     - +0.758 ns
   * - hold WNS, func, slow and fast
     - +0.200 and +0.076 ns
     - +0.190 and +0.039 ns
   * - hold WNS, shift, fast
     - +0.076 ns
     - +0.039 ns
   * - clock skew and latency
     - 0.375 and 1.723 ns
     - 0.225 and 1.650 ns
   * - port skew
     - 0.085 ns
     - 0.075 ns
   * - static IR drop
     - 0.44 mV (0.04%)
     - 0.47 mV (0.04%)
   * - power, typical corner
     - 60.4 mW
     - 61.7 mW
   * - utilization
     - 58.7%
     - 59.3%
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - mutants, all and control
     - 83.3% and 90%
     - 83.3% and 90%

The own checks that ``make signoff`` runs after it all passed::

   scan_chains: every one of the 12739 scan flops is on exactly one chain
   9 passed, 0 failed
   [reset_x] 0 unknown control outputs after reset
   check_floorplan: all checks pass

The figures were written to ``runs/signoff.csv`` by ``--record``.

Not checked in this run
-----------------------

KLayout's extra DRC rules and the density rules were not run. The IR drop
rests on feed points every 100 um along the TopMetal1 straps, an assumed
pitch for the modem top's TopMetal2 straps. The hold margin on the SRAM
inputs at the fast corner is still made with delay cells. The mutant score
stays below its bar, with the same survivors as in R06.
