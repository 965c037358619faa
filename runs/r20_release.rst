R20 Release 1.1
===============

The release run was made from a clean clone of commit ``d3fdcae`` with an
empty build folder. ``make signoff THREADS=8`` rebuilt the layout to the
filled GDS and ran the whole sign-off and the project's own scripts (59 min
3 s). ``signoff run signoff/maringa_ceq.toml --release -j 10`` then ran on
the same build (39 min 1 s).

The RTL and flow are those of run R19, and the synthesized netlist and the
final DEF are byte for byte R19's, so ``r20_routed.png`` is a copy of R19's
picture.

.. image:: r20_routed.png
   :width: 640

``make signoff`` ended::

   SIGNOFF PASS maringa_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``--release`` ended::

   SIGNOFF PASS maringa_ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every timing, power, IR, placement and routing figure equals R19's: setup
+0.404 ns and hold +0.244 ns at the slow corner, hold +0.068 ns at the fast
corner, port skew 0.068 ns, 75,798 synthesized and 85,648 placed cells,
65.5% utilization after the tree, repair and fill cells, 51.3 mW on the
workload at the typical corner (11.1 mW in the clock network), and a static
drop of 0.031% (VDD) and 0.027% (VSS). DRC (the kit's main deck, on the
filled GDS) and LVS were clean. Coverage was 99.4% of lines and 98.4% of
branches, and the bench's RTL simulation took 40.2 s in the ``--release``
run, just over the 40 s aim.

``make signoff`` drew a set of mutants that the bench caught in full (30 of
30) and 80% in control logic (16 of 20). The ``--release`` run drew the same figures, 100% and 80%, and passed its
record check (17 figures within 2% of ``runs/signoff.csv``). The control-logic
survivors are the regenerator's flush, the solver's channel-write request,
``m2_slot`` in a lane without a reset (written before it is read), and a
sequencer flush term, as in R19.

The project's own scripts after the sign-off command all passed: the scan
shift through the nine chains (1,710 to 1,711 flops on the core chains, 89
on the ring's), the four-state reset check, the ring crossing test, the
chip-buffer read check, the long runs, the schedule checks, the
first-weights cases, the view check, and the floorplan check, which passed
with the starting utilization reported as a listed miss::

   check_floorplan: LISTED MISS: starting utilization 61.7% (1467218 um2 cells as scan flops, 318292 um2 SRAMs) within 56.0 +- 2.0% (utilization ...)
   check_floorplan: placed utilization 63.8% with 83117 instances

Against release 1.0 (run R17), the starting utilization fell from 66.1% to
61.7% and the placed one from 68.2% to 63.8% (floorplan check), at a cost of
0.028 ns of setup slack and 0.010 ns of hold slack at the fast corner.

Every one of the 85 pins moved against release 1.0. Each stays on the side
and within the span that ``flow/pins.tcl`` gives it, but the placer picks the
place inside that span, and the new placement chose others (``smp_data``
now sits above the south SRAM row instead of below the north one). The
integration notes give the new places from this run's abstract.
