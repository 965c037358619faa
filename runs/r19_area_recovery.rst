R19 Area recovery
=================

Release 1.0 started at 66.1% utilization on the frozen outline, against the
specification's 56% (run R18). This run is the first attempt to take that
area back out of the logic without changing what the block computes. It
joins five sets of RTL changes, each made and measured on its own from the
census, and lays the result out to the filled GDS at commit ``d3fdcae``.

.. image:: r19_routed.png
   :width: 640

Changes
-------

Each set was synthesized and placed alone on release 1.0's RTL, passed the
locked sign-off bench (all runs), its unit benches and ``make -C model
check``, and its placed netlist was proved equivalent to its RTL. The areas
are those of ``make census`` (typical-corner Liberty, flops counted as scan
flops) on release 1.0's netlist (R18) and on the merged netlist of this run,
so they include the other sets' small effects on each unit. The last column
is the starting utilization of the set placed alone.

.. list-table::
   :header-rows: 1

   * - Set
     - What changed
     - R18 area, um2
     - R19 area, um2
     - Alone
   * - lanes and lane row
     - pipeline registers load through a flush instead of holding; each
       complex product as two sums of products added from the first
       multiplier stage; partial sums in a ring added at its head; chip
       tags and output words behind gates
     - 409,445
     - 360,815
     - 64.2%
   * - solver
     - clock gates on 20 register groups; row ends summed in the MACs' Q
       adders and written from stage 8; three real products for each
       complex product (six multipliers for eight); normalizer range flags
       from a mask
     - 414,168
     - 383,503
     - 64.9%
   * - regenerator
     - clock gates on its held registers; chain products added straight
       into the accumulators without product, staging and amplitude
       registers
     - 227,390
     - 208,420
     - 65.4%
   * - despreader, input, output, chip buffer, memories, configuration
     - clock gates on 29 register groups that share an enable
     - 162,598
     - 135,707
     - 65.3%
   * - estimator
     - lag sums read in place instead of shifting out; the lag head's
       rounding as the adder's carry; tap-window registers decoded from the
       sweep count
     - 340,410
     - 337,532
     - 65.9%

Three real products for a complex product were also built in the lanes,
the estimator and the regenerator. Synthesis made each of those larger (by
about 1,100 um2 a lane, 1,400 to 8,700 um2 in the estimator and 4,000 um2
in the regenerator), so they keep four. The estimator's twelve complex
multiply-accumulates were already built as one radix-4 tree each, and were
no smaller at a clock of 14 ns, so timing is not what inflates them.

The sets were merged one after another and placed after each step:

.. list-table::
   :header-rows: 1

   * - Merged
     - Starting utilization
     - Placed worst setup, ideal clocks
   * - release 1.0
     - 66.1%
     - +0.381 ns
   * - lanes and estimator
     - 64.1%
     - +0.454 ns
   * - and regenerator
     - 63.4%
     - +0.351 ns
   * - and solver
     - 62.4%
     - +0.537 ns
   * - and the other units' clock gates
     - 61.7%
     - +0.334 ns

Broadcast trees
---------------

The placed slack of single sets swung by up to 1.2 ns with no change near
the failing path, which ran through ``u_solver.conj[6]`` (about 280 sinks).
``flow/broadcast_trees.tcl`` rebuilds a net of more than 256 sinks as a
plain buffer tree when its driver has more than a tenth of the period to
spare. In release 1.0 that net had 0.659 ns and kept its repair buffering.
In the lanes' set it had 0.72 ns, got a three-level tree, and the placed
worst slack fell to -0.864 ns::

   [INFO FLW-0063] u_solver.conj\[6\]: 133 sinks, tree of 3 levels
   [INFO FLW-0063] broadcast_tree_4_net: 146 sinks, tree of 3 levels

Data nets now keep their repair buffering below a quarter period (1.81 ns),
above the 1.59 ns that tree added. The core reset net then fell under that
rule too (1.18 ns), so reset nets always get their stiffer tree, as in
every run since R09. With both changes the merged layout built four trees
(the core reset, ``scan_en``, ``u_despreader.rotating`` and one data net)
and ``conj[6]`` kept its repair buffering at 0.718 ns.

Results
-------

The layout was built with ``make final THREADS=8`` and the whole sign-off
was run in two parts on it: ``--only lock,design,bench,coverage,mutants``
and ``--only`` every other check. Both parts passed every check they ran.
The lock check had nothing to compare in the work tree used, and the record
check was not run. The clock report is ``make clock-report``, on placement
parasitics after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R17)
     - R19
   * - synthesized cells and flops
     - 87,231 and 14,298
     - 75,798 and 13,774
   * - standard-cell area, and as scan flops (um2)
     - 1,386,745 and 1,594,714
     - 1,266,958 and 1,467,218
   * - starting and placed utilization (floorplan check)
     - 66.1% and 68.2%
     - 61.7% and 63.8%
   * - placed cells and utilization (sign-off)
     - 97,932 and 70.0%
     - 85,648 and 65.5%
   * - setup after the tree, slow and fast
     - +0.569 and +2.369 ns
     - +0.423 and +2.295 ns
   * - hold after the tree, slow and fast
     - +0.205 and +0.092 ns
     - +0.223 and +0.069 ns
   * - global-route overflow after repair, and usage
     - 6 gcell edges, 33.2%
     - 8 gcell edges, 30.7%
   * - setup at sign-off, slow corner
     - +0.432 ns
     - +0.404 ns
   * - hold at sign-off, slow and fast
     - +0.238 and +0.078 ns
     - +0.244 and +0.068 ns
   * - power on the workload, typical corner
     - 70.9 mW
     - 51.3 mW
   * - of it, the clock network
     - 16.1 mW
     - 11.1 mW
   * - static IR drop, VDD
     - 0.084%
     - 0.031%
   * - mutants, all and control
     - 90% and 75%
     - 96.7% and 80%
   * - lines and branches covered
     - 99.3% and 98.2%
     - 99.4% and 98.4%

The area cost 0.028 ns of setup slack at sign-off and 0.010 ns of hold
slack at the fast corner. The clock tree is one level deeper: the mean
``clk_core`` arrival at the slow corner rose from 1.52 to 1.81 ns with 224
clock gates in place of 174. The port budgets follow the mean arrival, and
the clocks check passed. Power fell by 28%, most of it in the flops, whose
feedback gates no longer toggle and whose clocks now stop between loads. The
bench's RTL simulation took 36.6 s.

The mutant survivors in this draw are a lane tag enable held at one, the
regenerator's flush, the solver's channel-write request, the lane's
``m2_slot`` without a reset, and a sequencer flush term. The simulator warns
that ``code_state`` in the input and ``entry`` in the output have several
drivers, because each element is now written under its own gated clock. The
bench passes, and the warning is left.

Some changes rest on less than the others. The regenerator now reads the
oldest code sum one cycle later. A scratch comparison of its RTL with release
1.0's regenerator, cycle by cycle over several million random cycles with the
sequencer's spacing, agreed down to chip steps of 24 cycles, against the
schedule's 32, but it is not part of the project. The lanes' ring of partial
sums at five and six lanes, where an output chip can be split between lanes,
is checked only by ``tests/run_lanes.sh``, since the sign-off bench runs four
lanes. The new lane assertions (no product reaches an accumulator in the cycle
of a move, and no broadcast is cut short) were each seen to fail on a
weakened copy.

What is still over
------------------

The 56% figure is not met: 164,000 um2 more would have to go. Flops are now
60% of the area, and most are storage that the architecture keeps in them:
the solver's iterate (2,048 bits), the lanes' coefficient files (1,536) and
partial sums (1,536), the regenerator's channel file (1,536) and the
estimator's window and lag sums. Every flop is a scan flop by the
requirements. The estimator's twelve complex multiply-accumulates are the
largest block of logic left. Ten of them with 25 sweeps in place of 21 would
save about 30,000 um2 and still end within the estimate's cycle bound, but
that changes the schedule and was not tried. ``signoff/pending`` lists the
miss under ``utilization``.
