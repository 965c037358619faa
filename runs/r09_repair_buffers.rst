R09 Repair buffers
==================

After R08 the routed layout held about 11,800 buffers and inverters that the
repair steps had added, 15% of its 77,704 cells. This record sorts them by the
net they serve and by the step and setting that asked for them, and gives the
change that each class got. Both layouts were built with
``make final THREADS=8`` on the RTL of commit ``22d0085``, in about 3.5
minutes each: the first with the flow of that commit, the second with the
broadcast trees of commit ``7ecf55b``.

The census comes from ``scripts/repair_census.tcl``, which sorts every cell by
the name that the adding step gives it. The classes below group the repeaters
by the net at the root of their tree, traced through buffers and inverters.
The fanout floor is the fewest buffers that a net of N sinks needs under the
fanout limit of eight, (N - 8) / 7 rounded up.

Classes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Sinks
     - Fanout floor
     - R08 flow
     - R09
   * - scan enable (``SCE`` of every scan flop)
     - 1
     - 13,188
     - 1,883
     - 2,274 (740 inverters)
     - 1,887
   * - core and ring resets (``RESET_B``)
     - 3
     - 13,008
     - 1,856
     - 2,285
     - 1,868
   * - stall flush copies of the sequencer
     - 7 or 8
     - 1,924
     - 270
     - 384
     - 288
   * - SRAM read-register selects (``eq_read_done``, ``est_read_done``)
     - 6
     - 642
     - 88
     - 168
     - 156
   * - other nets over eight sinks
     - 1,188
     - 32,633
     - 3,852
     - 5,384
     - 5,384
   * - SRAM inputs, hold buffers included
     - 160
     - 529
     - 3
     - 447
     - 452
   * - other nets of eight sinks or fewer, hold buffers included
     - 752 to 838
     - 4,127
     - 0
     - 777
     - 870
   * - all repeaters
     - 2,118 to 2,199
     - 66,051
     - 7,952
     - 11,719
     - 10,905

Two thirds of the repeaters are the floor that the fanout limit sets, because
every one of the 13,008 flops has a scan enable and an asynchronous reset, and
synthesis leaves 1,200 more nets of over eight loads. Placement's
timing-driven repair (the default ``-keep_resize_below_overflow`` of the
placer) built the rest at overflows of 0.36 and 0.18, while the cells were
still heaped, and left the scan enable and the reset 20% to 23% over their
floor, the scan enable partly as inverter pairs. The hook
``flow/broadcast_trees.tcl`` now strips the repeaters of every net over 256
sinks whose driver keeps a tenth of the period in hand, and builds a balanced
tree of eight-load groups, cut along the longer side of their box and sized by
load. Reset trees are driven twice as hard, because the router's crosstalk
check flagged 18 reset nets of the first trial. The trees carry ``dont_touch``
on cells and nets, because in a trial without it the router's later repair
put 516 buffers on their nets again, although each net met its limits. In
this run 11 nets got trees::

   [INFO FLW-0061] 11 broadcast nets, 5116 repair repeaters taken off them
   [INFO FLW-0063] _1506_: 12917 sinks, tree of 5 levels
   [INFO FLW-0063] scan_en: 13187 sinks, tree of 5 levels
   [INFO FLW-0064] 4348 buffers and inverters in 19 broadcast trees

The scan enable and the reset now sit within 4 and 12 cells of their floor.
The other nets over eight sinks keep the repair's trees: with trees from 64
sinks (trial ``t64b``) placement lost 0.65 ns of slack through trees in series
on the estimator's reference operands, and the cells fell by only 300 more.

Most of the repeaters on short nets drive long wires from a register to loads
that lie far apart, which placement cannot mend. The input writer's
``wr_data_a0`` and ``wr_data_a1`` bits each feed both SRAM rows, 1,250 to
1,550 um apart, with three to six buffers a bit (about 270 cells with their
hold buffers). The solver's 24 ``ld_coef`` bits each load 64 coefficient
registers along the lane row, about 2,000 um of wire and 14 to 18 cells a bit.
A write-data register for each SRAM row and a copy of the load word in each
lane would remove most of them, which is a change to the RTL.

Settings tried
--------------

Each idea was judged on the placed or globally routed design before the next
run. Those that stayed out:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Decision
   * - placement keeps none of its repair (``GPL_KEEP_OVERFLOW = 0``)
     - repair after placement added 10,042 buffers, 6,896 of them for load
       slew; cell area 1,404,133 against 1,387,876 um2
     - out
   * - placement keeps only its second repair (``GPL_KEEP_OVERFLOW = 0.2``)
     - 806 more cells and 7,147 um2 more
     - out
   * - placement without timing (``GPL_TIMING_DRIVEN = 0``)
     - worst slack after placement -1.901 ns, 20,245 um2 more
     - out
   * - the router's crosstalk cures off
     - 19 cells fewer at placement
     - out, since the cures guard the reset nets
   * - no repair at global route (``SKIP_INCREMENTAL_REPAIR = 1``, trial
       ``grtskip``)
     - the 555 buffers that global-route repair adds on nets whose limits
       were met, and 39 hold buffers, stay out; routed setup +0.828 ns, hold
       +0.145 and +0.057 ns, no limit broken, 491 repair cells fewer,
       0.5% more power
     - out: those buffers are the repair's allowance for what routing may
       add, which the larger design at 68% to 70% will need
   * - hold margin 0 (trial ``hold0``, with ``grtskip``)
     - 79 hold buffers against 208; routed hold +0.009 ns, sign-off's slack
       group +0.0046 ns
     - out: the margin of 0.1 ns keeps sign-off's hold clear of its
       parasitics

Before and after
----------------

Timing is the routed check's (``make routed``) on the flow's parasitics.
Power is the router's ``report_power`` at the typical corner with its default
activity, since the workload's activity comes only from sign-off's own
simulation. It is therefore far above the 63.2 mW of sign-off's workload in
R08, and serves for the comparison only.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08 flow
     - R09
   * - repair buffers and inverters (trees, timing, limits, hold)
     - 11,824
     - 10,999
   * - of which hold buffers
     - 260
     - 247
   * - clock tree buffers
     - 2,725
     - 2,770
   * - cells
     - 77,704
     - 76,913
   * - cell area
     - 1,435,203 um2
     - 1,434,938 um2
   * - power, typical corner, default activity
     - 214.07 mW
     - 213.66 mW
   * - setup WNS, slow
     - +0.753 ns
     - +0.680 ns
   * - hold WNS, slow and fast
     - +0.195 and +0.075 ns
     - +0.220 and +0.083 ns
   * - electrical, antenna and router violations
     - 0, 0 and 0
     - 0, 0 and 0
   * - global route
     - 2 gcell edges over the adjusted capacity
     - 1 gcell edge over the adjusted capacity

The stiffer reset tree costs the area that the removed cells saved, so cell
area and power hardly move. Setup lost 73 ps, still with 0.68 ns to spare.
The ECO stage of R10 ran on this layout and found nothing to fix.

Larger design
-------------

The larger estimator and solver were not yet in the RTL, so the same flow ran
on the present RTL at six lanes (``LANES = 6``, a scratch synthesis with the
parameter set, 77,562 cells), where cells and SRAMs fill 65.6% of the core
against 60.6% in R09. Fifteen nets got trees, the repeaters were 11,878 of
87,367 cells (4,801 in trees, 5,764 from timing repair, 1,022 from limit
repair, 291 for hold), and the routed check's figures were +0.565 ns of setup
and +0.088 ns of hold with no limit broken. Detailed routing reached no
violation in its sixth iteration, against the fifth in R09. The settings hold at
that size, and the record of R10 gives the ECO stage's reading of it.

Not checked in this run
-----------------------

Sign-off was not run on this layout, but for its IR group (R11). Power on the
workload's activity, DRC and LVS are open. The router cannot add antenna
diodes on the ``dont_touch`` tree nets, so their antenna count rests on the
routed check, which found none. The router's crosstalk estimate still flags
two nets of the reset tree, which its repair may not touch::

   [WARNING RSZ-9971] Switching neighbours could flip 2 net(s) ahead of set or reset pins: broadcast_tree_2136_net may move by 0.66 of the supply. Stronger drivers, buffers or space for the wires cure it.

No sign-off check covers crosstalk, so this stays a listed weakness until the
reset tree's sizing is raised further.
