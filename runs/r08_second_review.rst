R08 Second review changes and the whole make signoff
====================================================

A second review of the plan found five cases (DR-12 to DR-16 in the design
review). Four of them changed the RTL after the freeze: the add-back follows
the equalizer gain, a rejected solve before the first weights stops the
passes, the core stages the configuration copy, and the ring holds an update
until the core is ready. The fifth, the banded covariance, stays open. The
layout was rebuilt from synthesis on the frozen outline with
``make final THREADS=8`` (3 minutes), and ``make signoff THREADS=12`` then
ran from end to end (36 minutes) at commit ``dcbf580`` with the work tree's
README and records.

.. image:: r08_routed.png
   :width: 640

The picture is made by ``make routed-picture`` and reduced to 640 pixels and
32 colours for this record.

Cost of the changes
-------------------

The solver forms ``G`` on its own multipliers, so the cost sits mostly in the
regenerator, whose add-back now multiplies the code sum by a 20-bit gain word
in place of the 10-bit amplitude. Synthesis reports:

.. list-table::
   :header-rows: 1

   * - Unit
     - R07 cells
     - R08 cells
   * - ``u_regenerator``
     - 8,601
     - 9,863
   * - ``u_solver``
     - 12,894
     - 14,534
   * - ``u_ring`` and ``u_config``
     - 565
     - 605
   * - whole block
     - 64,954 (12,739 flops)
     - 67,145 (13,008 flops)

Utilization after placement rose from 59.3% to 60.6%, within the frozen
outline.

Flow
----

Placement ended with a worst slack of +0.562 ns (ideal clocks), against
+0.504 ns in R07. The clock tree gave 1.557 to 1.686 ns of insertion at the
slow corner (0.129 ns of skew), and the SRAM clock pins lead the registers by
0.396 to 0.685 ns. The global router left 2 gcell edges 2 tracks over the
adjusted capacity, all with free tracks::

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Detailed routing ended with ``Number of violations = 0``. The flow's own
check on the routed database read::

   routed: slow setup WNS 0.753 ns, TNS 0.000 ns, hold WNS 0.195 ns, TNS 0.000 ns
   routed: hold buffers 260, 161 of them in front of 98 SRAM input pins
   routed: fast setup WNS 2.533 ns, TNS 0.000 ns, hold WNS 0.075 ns, TNS 0.000 ns

Sign-off
--------

The run's last line was::

   SIGNOFF OPEN maringa_ceq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R07
     - R08
   * - setup WNS, func, slow
     - +0.758 ns
     - +0.652 ns
   * - hold WNS, func, slow and fast
     - +0.190 and +0.039 ns
     - +0.210 and +0.056 ns
   * - hold WNS, shift, fast
     - +0.039 ns
     - +0.056 ns
   * - clock skew and latency
     - 0.225 and 1.650 ns
     - 0.241 and 1.596 ns
   * - port skew
     - 0.075 ns
     - 0.061 ns
   * - crossings
     - 47
     - 50
   * - static IR drop
     - 0.47 mV (0.04%)
     - 0.40 mV (0.03%)
   * - power, typical corner
     - 61.7 mW
     - 63.2 mW
   * - ``slip_cycles``
     - 0
     - 0
   * - coverage, lines and branches
     - 99.2% and 98.6%
     - 99.2% and 98.6%
   * - RTL simulation of the bench
     - 26.2 s
     - 30.1 s
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - mutants, all and control
     - 83.3% and 90%
     - 76.7% and 85% (80.0% with the ``reset_ring`` trial below)

The own checks that ``make signoff`` runs after it all passed::

   9 passed, 0 failed
   [reset_x] 0 unknown control outputs after reset
   [ring_cdc] 130 trials, 0 errors
   check_floorplan: all checks pass

The figures were written to ``runs/signoff.csv`` by ``--record``.

Mutants
-------

The RTL changes moved the draw, and 7 of the 30 mutants of the whole design
survived (23 caught), against 5 in R07. The survivors are these:

* a lost reset on the normalizer's ``above`` register and on the estimator's
  ``cur_half``, both written before they are read,
* the equalizer's bank select of the chip buffer held on, which only reads
  the other bank in a cycle that nothing uses,
* bit 23 of the regenerator's odd accumulator flipped at every step, which
  cancels over the 16 steps of a sum,
* the sequencer's ``running`` flipped each cycle, which delays a chip step
  by at most one cycle and changes no chip,
* the clear of the gain sum moved from the drain state to the reciprocal
  state, which every solve passes before its sweeps, so the sum is still
  cleared before it is formed,
* the last cycle's ring-reset check of a staged copy, which only a first
  flop that resolves late can reach. ``tests/run_ring_cdc.sh`` catches it,
  but that test forces internal flops and cannot be a sign-off bench run.

The control draw passed (17 of 20). A run of the mutants alone with
``patience = 4`` (a scratch copy of the configuration) settled none of the
survivors and gave the same 23 of 30.

The last survivor does show at the ports in a zero-delay simulation, if a
ring reset falls between the staging edge and the next core edge, because
the core's view of the reset then falls in the commit's own cycle.
``reset_ring`` now drops the ring reset in that window and requires the block
to go on with its old configuration, with a companion trial ten core edges
later where the new word must apply. The trial fails on a copy of the RTL
whose commit ignores the ring reset. ``signoff run --only
design,bench,coverage,mutants,gatesim`` on the same layout then read::

   fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 810 s

The six survivors left change no chip or port within a test that a bench can
run, so no test was written for them.

Not checked in this run
-----------------------

KLayout's extra DRC rules and the density rules were not run. The IR drop
rests on feed points every 100 um along the TopMetal1 straps. The hold margin
on the SRAM inputs at the fast corner is still made with delay cells. The
model check of the banded covariance (``make -C model banded``) fails, as a
listed miss.
