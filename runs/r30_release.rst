R30 Release 1.4
===============

Release 1.4 is timed for a ``clk_core`` high time of 45% to 55% of the
period at the block's pin (run R29). The solver registers its iterate's
select output before any arithmetic, a cycle earlier, and the iterate
stages its write address decoded. The outline, every signal pin, the
supply straps and the outputs chip for chip stay as in release 1.3.

The release run was made from a clean clone of commit ``3c63fd6`` with an
empty build folder. ``make signoff THREADS=8`` rebuilt the layout to the
filled GDS and ran the whole sign-off and the project's own scripts
(74 min 39 s, with the kit's DRC decks of run R31 on three more cores).
``signoff run signoff/maringa_ceq.toml --release -j 10`` then ran on the
same build. The synthesized netlist, the placed and the routed DEF, the
views' figures, sign-off's parasitics and every sign-off figure are those
of run R29, but the bench's RTL simulation time (42.6 s here, 44.0 s in
R29).

.. image:: r30_routed.png
   :width: 640

The clone had no copy of the locked limits beside it during ``make
signoff``, so sign-off's lock check had nothing to compare there and was
not applicable. A copy was put beside the clone before ``--release``,
which ran the lock check with the rest. ``make signoff`` ended::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   SIGNOFF PASS maringa_ceq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and ``--release`` ended, after 50 min 42 s::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maringa_ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The floorplan check passed with no listed miss, since ``signoff/pending``
is empty::

   check_floorplan: pass: starting utilization 55.9% (1300566 um2 cells as scan flops, 318292 um2 SRAMs) within 56.0 +- 2.0%
   check_floorplan: placed utilization 57.5% with 80984 instances

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R26)
     - Release 1.4 (R30)
   * - duty cycle of ``clk_core`` timed
     - 50%
     - 45% to 55%
   * - synthesized cells, flops and latches
     - 74,507, 9,372 and 4,352
     - 74,780, 9,390 and 4,352
   * - starting and placed utilization (floorplan check)
     - 55.7% and 57.5%
     - 55.9% and 57.5%
   * - placed cells and utilization (sign-off)
     - 84,209 and 59.3%
     - 83,968 and 59.1%
   * - routed, the flow's own parasitics (ECO stage)
     - setup +0.120 ns, hold +0.073 ns
     - setup +0.458 ns, hold +0.084 ns
   * - sign-off setup, ``func``, slow
     - +0.078 ns (a read from the iterate)
     - +0.399 ns (a lane's multiplier path)
   * - worst transfer between the edges, slow, with the range
     - -0.284 ns
     - +0.704 ns (sample window, word-gate enable)
   * - sign-off hold, slow and fast
     - +0.268 ns and +0.074 ns
     - +0.219 ns and +0.073 ns
   * - shift setup and hold
     - +16.46 ns and +0.074 ns
     - +15.45 ns and +0.073 ns
   * - power and clock network, typical corner, workload
     - 43.4 mW and 9.5 mW
     - 43.6 mW and 9.8 mW
   * - IR drop, VDD and VSS
     - 0.033% and 0.028%
     - 0.032% and 0.025%
   * - port skew, clock skew (sign-off)
     - 0.083 ns, 0.173 ns
     - 0.106 ns, 0.248 ns
   * - mutants, all and control
     - 100% and 80%
     - 96.7% and 80%
   * - coverage, lines and branches
     - 99.36% and 98.41%
     - 99.37% and 98.42%
   * - RTL check, points on random cycles
     - 1,156 of 33,621
     - 1,159 of 33,633
   * - bench RTL simulation, ``make signoff`` and ``--release``
     - 42.6 s and 39.9 s
     - 42.6 s and 39.1 s

The worst transfer between the edges for R26 is release 1.3's layout timed
with the range (run R29), which release 1.3 was not signed off with.

The mutant draw is that of run R29, with the same five survivors in both
steps of this run (see run R29 for mutant 23). The own scripts all passed: the scan shift through the
nine chains, the four-state reset check, the ring crossing, the chip-buffer
reads, the regenerator, the latch array, the restart, the solver's
tap-read proof, the long runs, the seven schedule tests, the two
first-weights bench cases, the floorplan check, the latch report, the duty
report and the view check (model arcs within 1.4 ps of the report).
``make equivalence`` gives EQUIVALENT on the placed netlist, which is that
of run R29. ``runs/signoff.csv`` is committed from this clone.

The kit's whole DRC deck was started on this filled GDS beside the
release run, as run R31 (``scripts/drc_full.py`` with three decks side by
side, one thread each). When this record was written its 37 table decks had
ended with 0 markers in the block and 3,328 off-grid markers inside the
kit's SRAMs, as in run R28, sorted by the script's own functions on the
finished databases. The extra rules were still running, as they took
3 h 37 min in run R28, so the script's own verdict is not given here.
