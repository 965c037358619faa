R33 Release 1.5
===============

Release 1.5 mends the output FIFO across a stop and a start, and gives the
ECO stage, the routed check, the duty and latch reports and the views the
parasitics that sign-off judges (run R32). The outline, every signal pin and
the supply straps stay as in release 1.4.

FIFO across a stop and a start
------------------------------

In release 1.4 a start cleared the output FIFO's fill flags and its level
and held every entry's clock gate off. A run that was stopped with
``chip_ready`` low left up to four chips in the FIFO, and the next start
threw them away. ``chip_valid`` then fell with no transfer, about 61 core
cycles after an update that set ``run`` with ``N`` = 50, and the next chip to
leave was the new run's chip 512. The interface notes forbid both: a valid
chip stays until it transfers, and the chips already in the FIFO still leave
after a stop. The FIFO now keeps its entries and its level through a start,
and an entry shifts on a transfer in the start cycle as in any other. The
level feeds the stall, so the new run counts the old chips until they have
left. The assertion ``a_start_idle`` checks that no chip is on its way to the
FIFO at a start, which holds because the stop before it flushes the pipeline;
a copy with the assertion inverted fails it in ``tests/run_restart.sh``.

``tests/run_stop_start.sh`` (a testbench of its own, since the bench may not
be changed) drives six stops with chips held in the FIFO and a start after
each. It checks the handshake in every cycle, the held chips' values against
the reference model, and that the new run's chips and offer cycles equal
those of a run with no stop before it. At four lanes the FIFO holds three
chips while ``chip_ready`` is low, because the stall keeps the fourth in the
lanes and the stop drops it, as the bench's ``ring`` run requires of a stop.
The interface notes now say so.

.. list-table::
   :header-rows: 1

   * - RTL
     - 4 lanes
     - 5 lanes
     - 6 lanes
   * - release 1.4
     - FAIL, 10 errors (``chip_valid fell without a transfer``, ``only 0 of the 3 held chips left the FIFO``)
     - FAIL, 10 errors
     - FAIL, 10 errors
   * - release 1.5
     - pass, 798 transfers, 780 offer cycles
     - pass, 804 transfers, 780 offer cycles
     - pass, 804 transfers, 780 offer cycles

The bench's fourteen runs pass on the new RTL. CI runs the test at four
lanes and ``make signoff`` at all three.

First layout: an antenna on the scan enable
-------------------------------------------

The first release run (commit ``653d7fd``) reached sign-off's prerequisites
and stopped at the routed check::

   routed: antenna nets 1
   routed: FAIL slow 1 nets break the antenna rules

The wire from the ``scan_en`` pin to the first buffer of its broadcast tree
ran partly on TopMetal1, with a cumulative area ratio of 638 against 200.
The tree's nets are ``dont_touch``, so the router's antenna repair leaves
them (ANT-9406). ``flow/broadcast_trees.tcl`` now puts an
``sg13g2_antennanp`` beside the first buffer of every tree that a port
drives, and the port buffer check after the tree counts such a diode as no
logic. The next layout had no antenna fault.

Release run
-----------

The release run was made from a clean clone of commit ``a416521`` with an
empty build folder and a copy of the locked limits beside it. ``make
signoff THREADS=8`` rebuilt the layout to the filled GDS and ran the whole
sign-off and the project's own scripts in 95 min 56 s, with the kit's DRC
decks of run R34 on three more cores. It ended::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 4195 s
   SIGNOFF PASS maringa_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own script passed, among them::

   STOP START PASS
   check_floorplan: pass: starting utilization 55.9% (1300074 um2 cells as scan flops, 318292 um2 SRAMs) within 56.0 +- 2.0%
   check_floorplan: placed utilization 57.6% with 81006 instances
   check_views: all checks pass

The ECO stage read sign-off's figures on its own extraction, so it had
nothing to fix::

   eco: before setup WNS 0.457 ns, TNS 0.000 ns, hold WNS 0.061 ns, TNS 0.000 ns, 0 slew, capacitance or fanout violators
   eco: nothing to fix, the routed database is written out unchanged

.. image:: r33_routed.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R30)
     - Release 1.5 (R33)
   * - synthesized cells, flops and latches
     - 74,780, 9,390 and 4,352
     - 74,738, 9,390 and 4,352
   * - starting and placed utilization (floorplan check)
     - 55.9% and 57.5%
     - 55.9% and 57.6%
   * - placed cells and utilization (sign-off)
     - 83,968 and 59.1%
     - 83,881 and 59.2%
   * - routed, the ECO stage's parasitics
     - setup +0.458 ns, hold +0.084 ns (the router's nominal extraction)
     - setup +0.457 ns, hold +0.061 ns (sign-off's extraction)
   * - sign-off setup, ``func``, slow
     - +0.399 ns (a lane's multiplier path)
     - +0.458 ns (a lag sum of the estimator)
   * - worst transfer between the edges, slow, with the range
     - +0.704 ns (sample window, word-gate enable)
     - +0.597 ns (sample window, word-gate enable)
   * - sign-off hold, slow and fast
     - +0.219 ns and +0.073 ns
     - +0.196 ns and +0.061 ns
   * - shift setup and hold
     - +15.45 ns and +0.073 ns
     - +15.34 ns and +0.061 ns
   * - power and clock network, typical corner, workload
     - 43.6 mW and 9.8 mW
     - 43.4 mW and 9.7 mW
   * - IR drop, VDD and VSS
     - 0.032% and 0.025%
     - 0.032% and 0.029%
   * - port skew, clock skew (sign-off)
     - 0.106 ns, 0.248 ns
     - 0.082 ns, 0.187 ns
   * - mutants, all and control
     - 96.7% and 80%
     - 93.3% and 80%
   * - coverage, lines and branches
     - 99.37% and 98.42%
     - 99.37% and 98.42%
   * - RTL check, points on random cycles
     - 1,159 of 33,633
     - 1,159 of 33,633
   * - bench RTL simulation (sign-off's figure)
     - 42.6 s
     - 69.7 s, with the kit's DRC and other runs on the same cores

``signoff run signoff/maringa_ceq.toml --release -j 10`` then ran on the
same build and ended, after 55 min 38 s::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maringa_ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutant step read 96.7% and 80%, with 29 of 30 caught and two proved
equivalent, mutant 2 among them, and the bench's RTL simulation took
62.4 s. ``runs/signoff.csv`` is committed from this clone.

The mutant draw changed with the RTL. Besides run R30's five survivors it
has one more, mutant 2, which ignores bit 0 of the solver's pipeline stage 3
(``kind[16]`` of the flattened stages) where the idle flag is formed. Copies
of the RTL with that bit ignored at stage 3 and at stage 4 passed
``tests/run_solver.sh`` and ``tests/run_schedule.sh``, and the unit bench's
log of seed 1 equals that of the RTL line for line. The flag can differ only in a
cycle in which that stage holds a raw read and every other stage is empty,
and the four raw reads always travel together. ``tests/run_solver_idle_proof.sh``,
added after this release, proves that by induction (depth 10, closing at 6)
with every register outside the operation stages, the state and the step
left free, and fails on a copy whose raw pass issues one read. The mutant is
therefore equivalent. Sign-off's own analysis left it undecided in ``make
signoff`` and proved it equivalent in the ``--release`` step.

The layout's views are written twice in ``make signoff`` at this commit,
because the views' SPEF copy kept the date of the ECO stage's file and make
found it older than the routed DEF. The second writing has the same inputs.
A later commit dates the copy when it is written.

CI (``.ci/run`` on a clean clone of commit ``653d7fd``, with an empty HOME
and the release run's layout steps on the same cores) passed with 15 steps
and no failure in 1,319 s, the stop and start test included.
