R10 ECO stage
=============

The flow now ends with an ECO stage on the routed database, ``make eco``,
which ``make final`` and ``make signoff`` run too. ``flow/eco.tcl`` reads the
flow's ``6_final.odb`` with the slow and fast libraries, extracts the routed
wires and reads the parasitics for each corner, and counts setup, hold, slew,
capacitance and fanout as the routed check does. Where something misses, it
takes the fillers out, opens an incremental global route and repairs the
limits, then setup, then hold to the flow's hold margin. Standing cells keep
their pins and places, new and resized cells are legalized among locked ones,
the wires of every net whose pins changed are destroyed, and global and
detailed routing lay them again before the fill and the supply connections
are laid anew. The result is written as ``6_1_fill.odb`` and ``.sdc`` of the
flow variant ``eco``. The variant's final report and GDS merge then give
``6_final.odb`` (make's ``FINAL_ODB``) and the ``6_final`` DEF, netlist, SDC,
SPEF and GDS, which are copied to ``build/maringa_ceq/final`` for sign-off,
the routed check and the timing views.

Runs on routed databases
------------------------

The stage ran on the R09 layout and on the routed databases of five trials of
R09, and on a layout of the same RTL at six lanes (``LANES = 6``, 77,562
synthesized cells, cells and SRAMs filling 65.6% of the core against R09's
60.6%, a stand-in for the larger estimator and solver). Its first lines on the R09 layout were::

   eco: before setup WNS 0.680 ns, TNS 0.000 ns, hold WNS 0.083 ns, TNS 0.000 ns, 0 slew, capacitance or fanout violators
   eco: nothing to fix, the routed database is written out unchanged
   eco: 0 cells added, 0 resized, 0 moved, 0 removed

.. list-table::
   :header-rows: 1

   * - Routed database
     - Setup WNS
     - Hold WNS
     - Limits broken
     - Stage's verdict
   * - R09
     - +0.680 ns
     - +0.083 ns
     - 0
     - nothing to fix
   * - trial ``grtskip`` (no repair at global route)
     - +0.828 ns
     - +0.057 ns
     - 0
     - nothing to fix
   * - trial ``hold0`` (hold margin 0 as well)
     - +0.827 ns
     - +0.009 ns
     - 0
     - nothing to fix
   * - trial ``tdoff`` (placement without timing)
     - +0.485 ns
     - +0.056 ns
     - 0
     - nothing to fix
   * - trial ``t64b`` (trees from 64 sinks)
     - +0.304 ns
     - +0.069 ns
     - 0
     - nothing to fix
   * - first tree trial (groups of seven)
     - +0.304 ns
     - +0.068 ns
     - 0
     - nothing to fix
   * - six lanes
     - +0.565 ns
     - +0.088 ns
     - 0
     - nothing to fix

None of them had a miss to repair. The repair after the clock tree closed
even the trial that left -1.901 ns after placement, and sign-off's slack group
on ``hold0`` (``signoff run ... --only slack``) read +0.0046 ns of hold, so
the least margin of all these databases still passed. The stage's repair path
has therefore not yet been shown on a real violation, which stays open.

Repair path on a forced target
------------------------------

To check the repair path itself, a scratch copy of the script that takes
every hold slack under the flow's 0.1 ns margin as a miss ran on ``hold0``.
This is a forced target and no violation. It read::

   eco: before setup WNS 0.827 ns, TNS 0.000 ns, hold WNS 0.009 ns, TNS 0.000 ns, 0 slew, capacitance or fanout violators
   [INFO RSZ-0046] Found 120 endpoints with hold violations.
   eco: 2653 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   eco: 1311 cells added, 66 resized, 0 moved, 0 removed
   eco: after setup WNS 0.827 ns, TNS 0.000 ns, hold WNS 0.136 ns, TNS 0.000 ns, 0 slew, capacitance or fanout violators

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold WNS, fast (stage's own extraction)
     - +0.009 ns
     - +0.136 ns
   * - setup WNS, slow
     - +0.827 ns
     - +0.827 ns
   * - hold buffers (routed check)
     - 79
     - 1,390
   * - router violations, antenna nets, limits broken
     - 0, 0, 0
     - 0, 0, 0

The variant's final report and GDS merge ran on the result, and the routed
check passed on it at both corners. It also shows the price of hold repair on
a routed database, where cells cannot move: 1,311 buffers for 120 endpoints,
against 208 for the whole layout when the repair after the clock tree aims at
the same margin (trial ``grtskip``).
Hold is best kept with its margin before routing, and the stage is meant for
what routing leaves.

Not checked in this run
-----------------------

The stage extracts with the flow's one set of rules for both corners, while
sign-off takes maximum RC at the slow corner and minimum RC at the fast one.
On ``hold0`` the two read +0.009 and +0.0046 ns. The stage times the
functional mode alone, as the flow does, so misses of the shift mode would
pass it. Sign-off was not run on the ECO output.
