R26 Release 1.3
===============

Release 1.3 carries the latch arrays of run R24 and the estimator's
schedule of run R25, which take the starting utilization on the frozen
outline to 55.7%, under the specification's 56%. Every signal pin stays at
its release 1.0 place, and the block computes what release 1.2 computes.

The release run was made from a clean clone of commit ``2658d6b`` with an
empty build folder. A first release run of the same commit passed ``make
signoff``, but the machine was shut down during its ``--release`` step, and
its build folder was lost with the machine. The run recorded here was made
on the machine that replaced it, again from a clean clone with an empty
build folder. ``make signoff THREADS=8`` rebuilt the layout to the filled
GDS and ran the whole sign-off and the project's own scripts (66 min 42 s,
with the kit's DRC decks of run R28 on three more cores). ``signoff run
signoff/maringa_ceq.toml --release -j 10`` then ran on the same build
(49 min 40 s).

In the first release run the synthesized netlist and the routed DEF were
byte for byte those of run R25. R25's build was lost with the old machine,
so this run could not be compared with it file by file. Its routed
picture (``make routed-picture``, reduced to 640 pixels wide as the other
pictures are) is pixel for pixel R25's. Every figure of this record that
the first run's ``make signoff`` also gave is the same in both runs, but
the bench's RTL simulation time (43.0 s in the first run).

.. image:: r26_routed.png
   :width: 640

``make signoff`` ended::

   SIGNOFF PASS maringa_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``--release`` ended::

   SIGNOFF PASS maringa_ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The floorplan check passed with no listed miss, since ``signoff/pending``
is empty::

   check_floorplan: pass: starting utilization 55.7% (1295795 um2 cells as scan flops, 318292 um2 SRAMs) within 56.0 +- 2.0%
   check_floorplan: placed utilization 57.5% with 80903 instances

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R22)
     - Release 1.3 (R26)
   * - synthesized cells, flops and latches
     - 75,798, 13,774 and 0
     - 74,507, 9,372 and 4,352
   * - starting and placed utilization (floorplan check)
     - 61.7% and 63.8%
     - 55.7% and 57.5%
   * - placed cells and utilization (sign-off)
     - 85,743 and 65.4%
     - 84,209 and 59.3%
   * - routed, the flow's own parasitics (ECO stage)
     - +0.470 ns setup, +0.092 ns hold, nothing to fix
     - +0.120 ns setup, +0.072 ns hold, nothing to fix
   * - setup at sign-off, slow corner
     - +0.422 ns
     - +0.078 ns
   * - hold at sign-off, slow and fast
     - +0.254 and +0.072 ns
     - +0.268 and +0.074 ns
   * - scan shift, setup and hold
     - +28.6 and +0.072 ns
     - +16.5 and +0.074 ns
   * - port skew, mean ``clk_core`` arrival at the slow corner
     - 0.084 ns, 1.74 ns
     - 0.083 ns, 1.76 ns
   * - power on the workload, typical corner, and the clock network
     - 50.7 and 10.6 mW
     - 43.4 and 9.5 mW
   * - static IR drop, VDD and VSS
     - 0.031% and 0.032%
     - 0.033% and 0.028%
   * - DRC (main deck, filled GDS), LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - lines and branches covered
     - 99.4% and 98.4%
     - 99.4% and 98.4%
   * - mutants, all and control, in ``make signoff`` and ``--release``
     - 100% and 80% in both
     - 100% and 80% in both

The latch report of ``make signoff``, on the routed database with its
extracted parasitics::

   corner slow clocks propagated latches 4352
   latch_setup worst_slack 0.905 at u_solver.u_iterate.g_word[31].latches[17]$_DLATCH_P_ ...
   time_borrowed max 0.000 at u_solver.u_iterate.g_word[31].latches[17]$_DLATCH_P_, 0 latches borrow
   latch_hold worst_slack 0.290 at u_solver.u_iterate.g_word[26].latches[29]$_DLATCH_P_ ...
   from_latches setup worst_slack 0.120 from u_solver.u_iterate.g_word[57].latches[7]$_DLATCH_P_ to u_solver.b1_sum[12]$_DFF_PP0_
   corner fast clocks propagated latches 4352
   latch_hold worst_slack 0.091 at u_solver.u_iterate.g_word[26].latches[29]$_DLATCH_P_ ...
   from_latches setup worst_slack 2.048 from u_solver.u_iterate.g_word[15].latches[26]$_DLATCH_P_ to u_solver.b0_q[8]$_DFF_PP0_

Sign-off's worst setup path, +0.078 ns, runs from an iterate latch to the
solver's operand register ``b0_q``. The release gives up 0.344 ns of setup
slack against release 1.2 for 6.0 points of utilization, and no latch
borrows time. The structure check listed the 4,352 array latches and found
no other latch. The RTL check proved all but 1,156 of 33,621 compare points,
which passed 64 random runs of 20,000 cycles. The bench's RTL simulation
took 42.6 s in ``make signoff``, over the 40 s aim, and 39.9 s in
``--release``, with the DRC decks of run R28 on the machine in both. The ``--release`` run checked its 17 figures against those that ``make
signoff`` recorded in ``runs/signoff.csv``, which is committed from the
release clone, and every one agreed.

After the release runs, ``make equivalence`` on the same build proved the
placed netlist equal to the RTL, with the scan enable held low. Its verdict
line is among the log excerpts of the tools notes (``tools/README.rst``).

The control-logic survivors are the four of every draw so far, and each
fails a test of the project: the regenerator's flush
(``tests/run_regenerator.sh``), the solver's channel-write request
(``tests/run_solver_proof.sh``), ``m2_slot`` in a lane without a reset
(``tests/run_reset_x.sh``) and a sequencer flush term
(``tests/run_restart.sh``). The project's own scripts after the sign-off
command all passed: the scan shift through the nine chains (1,160 to 1,161
flops on the core chains, 89 on the ring's), the four-state reset check (306
clock-gate enables known from the core reset on), the ring crossing test, the
chip-buffer read check, the regenerator's and the latch array's unit benches,
the restart check, the solver's tap-read proof, the long runs, the schedule
checks, the first-weights cases, the floorplan check, the latch report and
the view check.

The kit's whole DRC deck, its extra rules included, ran on this layout's
filled GDS in run R28 and found no marker in the block.
