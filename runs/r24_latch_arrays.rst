R24 Latch arrays
================

Run R19 took the starting utilization from 66.1% to 61.7%, and the census
showed that most of what remained was storage in scan flops. Three stores
are written a word at a time and read through a select, so they moved into
latch arrays (``ceq_latch_array``, see the specification's latch arrays
section): the solver's iterate (64 by 32), the regenerator's channel file
(two arrays of 32 by 24 in place of two rotating chains) and the
estimator's sample window (16 by 64 in place of a 15-word shift register).
A latch bit is ``sg13g2_dlhrq_1`` at 27.2 um2, where a scan flop is 63.5 um2.
Each array stages its write in scan flops and opens a word through its own
clock gate on the inverted clock, so it behaves as the flop array did, cycle
for cycle. This is the second attempt at the 56% figure. The layout was
built from commit ``69bc17e`` with ``make final THREADS=8``.

.. image:: r24_routed.png
   :width: 640

Two things were changed on the way. The first build instantiated the latch
cell in the RTL. Sign-off models an instantiated kit cell in its Verilator
bench as an event-driven process, and the bench's runs took 526 s against
about 40 s before, which gatesim and mutants repeat many times. The RTL now
describes each word as a latch, and synthesis maps it to the same cell: the
bench took 37 s. Synthesis then built each latch's reset as an OR gate in
front of the word gate and an AND on the data, because the register rules
that sign-off's register match needs keep a latch's reset as logic, and the
flow's scan swap refused those latches::

   [ERROR FLW-0022] flops without a scan twin or latches outside latch arrays:
   {u_estimator.u_lags.u_window.g_word\[0\].latches\[0\]$_DLATCH_P_ (sg13g2_dlhrq_1)} ...

The latches now have no reset. The core reset holds the array's staged
clear on and its staged data at zero, so every word loads zero in each low
half-cycle of the reset, and the reset synchronizer's two cycles after
release leave every word at zero, as the flops were.

Results
-------

The census is ``make census`` (typical-corner Liberty, flops as scan flops).
The utilization figures are the floorplan check's. Timing after the tree is
``make clock-report``, the routed latch figures are ``make latch-report`` on
the routed database with its extracted parasitics, and the sign-off figures
come from ``signoff run --only
structure,corners,parasitics,slack,clocks,electrical,power,ir``, in which
every check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R22 (release 1.2)
     - R24
   * - census of the solver, regenerator and estimator (um2)
     - 383,503, 208,420 and 337,532
     - 315,178, 177,003 and 317,466
   * - latches, and their area
     - none
     - 4,608, 125,411 um2
   * - synthesized cells, and standard-cell area as scan flops
     - 75,798, 1,467,674 um2
     - 78,725, 1,348,054 um2
   * - starting and placed utilization
     - 61.7% and 63.8%
     - 57.5% and 59.5%
   * - placed instances
     - 85,743
     - 85,647
   * - placed worst setup, ideal clocks
     - +0.334 ns (R19)
     - +0.297 ns
   * - setup after the tree, slow and fast
     - +0.496 and +2.329 ns (R21)
     - +0.208 and +2.055 ns
   * - hold after the tree, slow and fast
     - +0.215 and +0.100 ns (R21)
     - +0.226 and +0.100 ns
   * - global-route overflow after repair, and usage
     - 4 gcell edges (R21)
     - 2 gcell edges, 30.2%
   * - setup at sign-off, slow corner
     - +0.422 ns
     - +0.171 ns
   * - hold at sign-off, slow and fast
     - +0.254 and +0.072 ns
     - +0.210 and +0.056 ns
   * - shift setup at sign-off
     - +28.6 ns
     - +16.6 ns
   * - port skew
     - 0.084 ns
     - 0.114 ns
   * - power on the workload, typical corner, and its clock network
     - 50.7 and 10.6 mW
     - 42.7 and 9.3 mW
   * - static IR drop, VDD and VSS
     - 0.031% and 0.032%
     - 0.028% and 0.026%

The latch report at both corners, on the routed database::

   corner slow clocks propagated latches 4608
   latch_setup worst_slack 0.743 at u_solver.u_iterate.g_word[38].latches[27]$_DLATCH_P_ ...
   time_borrowed max 0.000 at u_solver.u_iterate.g_word[38].latches[27]$_DLATCH_P_, 0 latches borrow
   latch_hold worst_slack 0.305 at u_regenerator.g_array[0].u_channel.g_word[4].latches[7]$_DLATCH_P_ ...
   from_latches setup worst_slack 0.206 from u_solver.u_iterate.g_word[30].latches[7]$_DLATCH_P_ to u_solver.b1_q[10]$_DFF_PP0_
   corner fast clocks propagated latches 4608
   latch_hold worst_slack 0.102 at u_regenerator.g_array[0].u_channel.g_word[4].latches[7]$_DLATCH_P_ ...
   from_latches setup worst_slack 2.086 from u_solver.u_iterate.g_word[17].latches[8]$_DLATCH_P_ to u_solver.b1_sum[14]$_DFF_PP0_

No latch borrows time: the staged data reaches every latch before its word
opens. The slack given up is 0.251 ns of setup and 0.016 ns of fast hold.
The worst path is now the iterate's read, which starts at the falling edge
and forms one operand sum before its register. The arrays' word gates
close at a mean of 1.842 ns against the registers' mean insertion of
1.892 ns at the slow corner. Shift setup falls because a read from a latch
has half of the 40 ns shift period. Power falls by 8.0 mW, most of it in
the sequential cells.

Checks
------

On this RTL the locked bench passed 16 of 16 runs (37 s, sign-off's
``--only design,bench``), and so did ``tests/run_latch_array.sh``,
``tests/run_regenerator.sh``, ``tests/run_solver.sh``,
``tests/run_estimator.sh``, ``tests/run_schedule.sh``,
``tests/run_reset_x.sh`` (306 clock-gate enables known from the core reset
on), ``tests/run_restart.sh``, ``tests/run_cbuf_reads.sh``,
``tests/run_lanes.sh`` and ``make -C model check``. The structure check
listed 4,608 latches, all of them array latches. The equivalence tool found
the placed netlist equal to the RTL (``make equivalence``: EQUIVALENT, with
``scan_en`` held at 0), and ``tests/run_scan_shift.sh`` shifted all nine
chains of the routed netlist correctly. Sign-off's gatesim passed 24 of 24
runs of the bench on the synthesized and the routed netlist, from three
random starts and from all ones (2,791 s). The regenerator's and the
solver's unit benches had started their four-state reset without an edge,
which left every flop with an asynchronous reset unknown, and now start it
with one.

The starting utilization misses 56% by 1.5 points, so the estimator's
schedule was changed as the third attempt (run R25).
