R02 First placement on the designed floorplan
=============================================

The first run of the full design through floorplan, scan swap, global
placement, chain stitching and detailed placement, from commit ``f9ddc06``
(``make place``).

.. image:: r02_placed.png
   :width: 640

The picture is made by ``make picture`` (``flow/picture.tcl``) and reduced to
640 pixels for this record.

Setup
-----

The core is 1,947.84 by 1,500.66 um (aspect 1.30) inside a die of 1,968.00 by
1,523.34 um. It comes from 1,316,019 um2 of cells, with every flop counted as
a scan flop, plus 318,292 um2 of SRAMs, divided by 0.56 (``scripts/outline.py``).
The SRAM rows stand on the north and south core edges with their pins facing
the logic. Samples enter on the west, chips leave on the east, and the
clock, ring, reset and test pins sit in the widest south gap.

Result
------

Timing is taken at the slow corner with ideal clocks, scan flops, clock gates,
5% derates and 0.22 ns of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack (func, clk_core)
     - +0.373 ns
   * - total negative slack
     - 0
   * - placed utilization
     - 57.7% (58% in the flow's area report)
   * - design area
     - 1,685,733 um2
   * - scan chains
     - 8 on clk_core of 1,577 or 1,578 flops, chain 8 on clk_ring of 84
   * - equivalence of the placed netlist with the RTL
     - proved, about 30 s
   * - early sign-off checks (lock, sdc, constrained, exceptions)
     - pass in both modes

The worst endpoints by unit, from ``placed/paths_by_unit.rpt``::

   0.373     5  u_chip_buffer   u_cbuf_a1_b0.u_macro -> est_reg_a1_b0[11]
   0.458    18  top -> u_output  chip_ready -> gap_on
   0.654    41  u_estimator     word[1] -> em_wdata[47]
   0.686    33  u_chip_buffer -> u_broadcast  eq_reg_a0_b0[1] -> bc_sample[3]

The trial bar, worst setup slack no worse than -0.36 ns in func, is met. The
SRAM read path binds, as the plan expected, and it has no clock advance yet
because there is no clock tree.

Not checked in this run
-----------------------

No clock tree, hold, routing, IR drop or crossings. With the supply straps
across the SRAMs, 32 rail-to-TopMetal1 vias at x = 905.76 um are skipped
(PDN-0110); the grid check still passes, and this is open.
