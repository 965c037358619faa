R17 Release 1.0
===============

The release run was made from a clean clone of commit ``e5195b8`` with an
empty build folder. ``make signoff THREADS=8`` rebuilt the layout to the
filled GDS and ran the whole sign-off and the project's own scripts (62 min
9 s). ``signoff run signoff/maringa_ceq.toml --release`` then ran on the same
build (44 min 49 s).

Against run R14, the RTL is the same. The sign-off bench gained the
``weak_path`` case at the end of its ``ring`` run, and the GDS that sign-off
reads is now the filled one (run R16). The synthesized netlist and the final
DEF are byte for byte those of runs R14 and R15, so the layout picture of
run R14 is the released layout (``r17_routed.png`` is a copy of it).

.. image:: r17_routed.png
   :width: 640

``make signoff`` ended::

   SIGNOFF PASS maringa_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``--release`` ended::

   SIGNOFF PASS maringa_ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every timing, power, IR, placement and routing figure equals R14's: setup
+0.432 ns and hold +0.238 ns at the slow corner, hold +0.078 ns at the fast
corner, port skew 0.046 ns, 87,231 synthesized and 97,932 placed cells,
70.0% utilization, 70.9 mW on the workload at the typical corner, and a
static drop of 0.084% (VDD) and 0.036% (VSS). DRC (590 rules of the kit's
main deck, on the filled GDS) and LVS were clean. Coverage was 99.3% of
lines and 98.2% of branches, and the bench's RTL simulation took 30.1 s.

The mutant check read 90% (27 of 30) and 75% in control logic (15 of 20).
Its draw was R14's, in which the solver's saturation test at row ends is now
caught by ``weak_path``. The survivors are the equalizer's bank select
(caught outside sign-off by ``tests/run_cbuf_reads.sh``), bit 23 of the
regenerator's odd accumulator on a flush, and the solver's ``heads_ready``
inverted. The ``--release`` run drew R15's set instead and read 86.7% (26 of
30): its fourth survivor is R15's constant of ``state == S_DRAIN`` in the
solver's gain clear, and the saturation test that survived R15 was caught.
In control logic they are a regenerator flush, the solver's
channel-write request, two registers without a reset that are written before
use (``m2_slot`` in a lane, ``words`` in the estimator's read-modify-write),
and a sequencer flush term.

The fill step wrote 418,576 shapes on Activ, GatPoly and Metal1 to
TopMetal1, and its own check found every shape within the fill rules and
every held layer within its density bounds. The project's own scripts after
the sign-off command all passed: the scan shift through the nine chains,
the four-state reset check, the ring crossing test, the chip-buffer read
check, the long runs, the schedule checks, the first-weights cases, the
floorplan check and the view check.

The ``--release`` run also passed its record check (the main figures within
2% of ``runs/signoff.csv``). It notes that the kit's extra DRC rules are not
run at a release of over 10,000 cells and that density was not checked.
