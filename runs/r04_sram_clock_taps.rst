R04 SRAM clock taps
===================

In R03 the six SRAM clock pins came out between 0.37 and 0.60 ns ahead of the
core registers at the slow corner, because ``flow/cts_post.tcl`` tried only
the eight tree nets nearest in predicted arrival, within 400 um of each pin.
This run was a scratch rebuild from the R03 placement, with 24 tree nets tried
within 500 um and each tap checked against the fanout limit as it is taken.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R04
   * - SRAM clock advance, slow corner
     - 0.366 to 0.598 ns
     - 0.450 to 0.533 ns
   * - SRAM clock advance, fast corner
     - 0.151 to 0.246 ns
     - 0.177 to 0.216 ns
   * - hold buffers in front of SRAM inputs
     - 196, on 113 pins
     - 204, on 115 pins
   * - all hold buffers
     - 357
     - 367
   * - setup WNS, slow (flow parasitics)
     - +0.702 ns
     - +0.517 ns
   * - hold WNS, fast (flow parasitics)
     - +0.085 ns
     - +0.071 ns
   * - global route overflow
     - 1 track on 1 edge
     - 2 tracks on 1 edge
   * - router violations
     - 0
     - 0

The wider search brings every SRAM within 0.05 ns of the 0.5 ns aim at the
slow corner, so it is kept in the flow. It does not spare hold buffers. The
advance is set up in delay at the slow corner, and at the fast corner the same
tree branch is only about 0.2 ns ahead. A fast-corner hold path into
``u_cbuf_a0_b1`` shows why::

   clock network delay (launch, u_input.wr_data_a0[7])   0.636
   clock network delay (capture, A_CLK)                  0.539
   library hold time                                     0.343
   hold18085/X (sg13g2_dlygate4sd1_1)                    0.086
   slack (MET)                                           0.087

The SRAM input hold of 0.34 ns at the fast corner is larger than a scan
flop's clock-to-output there (about 0.14 ns), so about 0.2 ns of delay cells
stays on those inputs. An aim of 1.0 ns at the slow corner was also tried,
with 16 taps within 400 um. It reached 0.37 to 0.75 ns, so a larger advance
would need a branch of its own from near the tree's root for each SRAM row.

Not checked in this run
-----------------------

The layout was not taken through sign-off. Its setup and hold figures are
the flow's own, from its extraction.
