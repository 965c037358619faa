R29 Duty-cycle range
====================

Release 1.3 timed ``clk_core`` at a 50% duty cycle only. The latch arrays
open on the falling edge, so each read from a latch and each word-gate
enable has half a period, and the integration notes asked the modem top to
hold ``clk_core`` to 50% within the +0.078 ns of run R26's worst read. The
specification now asks for any high time from 45% to 55% of the period at
the block's pin (Timing budgets, Duty cycle). That costs 0.362 ns, 5% of
7.233 ns, on every transfer between the two edges, and 2.0 ns in ``shift``.
This run adds the range to the constraints, lists the paths that it breaks
on release 1.3's layout, mends them in the RTL and routes the result. The
layout was built in the working folder with ``make final`` and checked with
``make signoff`` from the RTL of commit ``95b8f27``. The release run R30
made the same layout from a clean clone.

.. image:: r30_routed.png
   :width: 640

The picture is that of run R30, whose synthesized netlist and routed DEF
are byte for byte this run's.

Constraints
-----------

The range is set as clock uncertainty on the rise-to-fall and fall-to-rise
transfers of ``clk_core`` alone, 0.582 ns for setup (0.22 + 0.362) and
0.412 ns for hold (0.05 + 0.362) in ``func``, and 2.22 and 2.05 ns in
``shift``. The timer takes such an inter-clock value in place of the
clock's own, and prints it in each path as ``inter-clock uncertainty``.

To show that sign-off sees it, ``signoff run --only slack`` was run on run
R26's routed layout (the release 1.3 build) with the new constraints and
nothing else changed. The worst setup slack went from +0.078 ns to a miss:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 416 s
           fail setup/func/slow_1p08V_125C: -0.2843 ns (at least 0),
           u_solver.u_iterate.g_word[10].latches[26]$_DLATCH_P_/Q to u_solver.b0_q[8]$_DFF_PP0_/D;
           89 of 23656 endpoints miss, by 12.68 ns in all

The same check on release 1.4's layout (run R30's build), with the setup
value of the two transfers raised from 0.582 to 1.4 ns and nothing else
changed, failed on the path that this run reports as the worst transfer
between the edges, by the 0.818 ns added less its +0.704 ns:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 343 s
           fail setup/func/slow_1p08V_125C: -0.11403 ns (at least 0),
           u_estimator.u_lags.u_window.g_binary.held_address[1]$_DFF_PP0_/Q to
           u_estimator.u_lags.u_window.g_word[15].u_gate.u_cell/GATE; 13 of 23692 endpoints miss

The range reaches sign-off's setup and hold checks of flops and latches, and
the enable checks of the word gates, which are setup and hold arcs of the
``sg13g2_slgcp_1`` cell on the inverted clock. The timer infers no separate
clock-gating check anywhere in the block, since every gate is a library
clock gate (the path list below has no such kind). The range does not reach
the minimum pulse width checks, which use the nominal waveform, or the
latches' largest time borrow, which the timer takes from the nominal low
time. Both are discussed in the specification's Duty cycle section.

Paths on release 1.3
--------------------

``scripts/duty_paths.tcl`` lists every path launched or captured at a
falling edge and every latch data check. It ran with the new constraints on
run R26's routed database with sign-off's parasitics of that run (``make
duty-report DUTY_LAYOUT=... DUTY_SPEF_slow=... DUTY_SPEF_fast=...``), before
any fix. At the slow corner, worst slack in ns and the count of endpoints
with the count under zero:

.. list-table::
   :header-rows: 1

   * - Array
     - Reads, setup
     - Word-gate enables, setup
     - Latch data, setup
     - Reads, hold
     - Enables, hold
     - Latch data, hold (closing edge)
   * - iterate
     - -0.284 (154, 85 fail)
     - -0.063 (64, 4 fail)
     - +0.486 (2,048)
     - +4.069
     - +4.624
     - +0.301
   * - channel file 0
     - +0.591 (24)
     - +0.370 (32)
     - +1.038 (768)
     - +3.891
     - +4.412
     - +0.367
   * - channel file 1
     - +0.676 (24)
     - +0.275 (32)
     - +1.145 (768)
     - +3.778
     - +4.462
     - +0.367
   * - sample window
     - +0.824 (48)
     - +0.576 (16)
     - +1.718 (768)
     - +3.973
     - +4.491
     - +0.335

At the fast corner no path missed: the worst setup was +1.702 ns (an
iterate read) and the worst hold +0.095 ns (iterate latch data at the
closing edge, which the range does not touch). In ``shift`` no path missed
(worst setup +14.449 ns). The 89 failing endpoints are exactly those of
sign-off's run above. The latch data hold check is from rising edge to
rising edge and keeps its figures.

The 85 failing reads all end in the solver's stage-5 operands (``b1_i``,
``b1_q`` and ``b0_q`` 16 each, ``b1_sum`` 15, ``b0_i`` 11, ``skew_sum`` 2) and
the load stream's coefficient (``ld_coef``, 9), behind the operand sum and
the coefficient rounding that the solver formed in the half period after
the select (finding LA-2). The four failing enables are the word gates of
iterate words 21, 37, 44 and 62, at the end of a buffered six-bit address
compare.

Fix
---

Both causes are in the iterate, and both fixes move logic out of the half
period into the full cycle before or after it.

* The solver addresses the iterate one cycle earlier and registers the
  select's output in ``iterate_word`` with nothing in between. The sums and
  the rounding follow a cycle later, where the operands were always formed.
  The pair schedule requests every word at least a cycle before it is read
  (the last term of a pair's second row reads the first row's end one cycle
  after its request), so the solver reads the same words in the same
  cycles. The assertion ``a_word_settled`` checks that no word is requested
  or cleared in the cycle that it is read. A variant with that term one
  slot earlier fails it in the four-state simulator, and the bench reports
  the failure.
* The iterate stages its write address decoded, as 8 upper select lines
  joined with the enable and 8 lower ones, so that a word gate's enable is
  one gate after the flops. The 32-word and 16-word arrays had +0.275 ns
  and more and keep a binary address. A variant that wires each word to the
  wrong lower line fails ``tests/run_latch_array.sh``.

The first version also forwarded a row end requested in the cycle of the
read through a mux after the select, and decoded every array's address. It
came to 56.05% starting utilization, over the specification's 56%, and a
fresh review (finding DC-1) showed that the mux sat in the half period. The
solver's unit bench never exercised that forwarding (no row end met a read
of its word in eight solves), so it was replaced by the assertion. The
``skew_sum`` register, which held the sum of ``skew_i`` and ``skew_q``, is now
formed from them in the next cycle, which saves 17 flops. A second fresh
review (DD-1 to DD-5) found no fault in the logic and asked for the read
budget to be derived once and for the slot map that the schedule argument
rests on. Both reviews are in ``doc/design_review.rst``.

``tests/run_solver.sh`` on the new RTL gives logs equal, line for line, to
release 1.3's RTL for all three Verilator seeds and the four-state run,
with the wall-clock lines left out. They include each solve's row ends
against the model, the sweep-end cycles and the cycle at which each result
is ready.
``tests/run_estimator.sh`` (6 of 6) and the latch array's bench pass as
well, and ``make signoff`` ran every schedule check of
``tests/run_schedule.sh``.

Results
-------

The layout was judged at placement first (+0.397 ns worst slack with the
range, the iterate's reads no longer among the worst), then routed. The
table compares run R26's layout, timed with the range, with this run. The
figures between the edges come from ``make duty-report`` on each layout with
sign-off's parasitics of that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R26 layout with the range
     - R29
   * - sign-off setup, slow corner
     - -0.284 ns (iterate read), 89 endpoints fail
     - +0.399 ns (a lane's multiplier path)
   * - worst transfer between the edges, slow, sign-off's parasitics
     - -0.284 ns
     - +0.704 ns (sample window, word-gate enable)
   * - iterate reads, slow, sign-off's parasitics
     - -0.284 ns
     - +0.816 ns
   * - iterate word-gate enables, slow
     - -0.063 ns
     - +0.879 ns
   * - hold between the edges, fast
     - +3.424 ns
     - +3.480 ns
   * - hold, fast and slow
     - +0.074 ns, +0.268 ns (at 50%)
     - +0.073 ns, +0.219 ns
   * - shift setup and hold
     - +16.46 ns, +0.074 ns (at 50%)
     - +15.45 ns, +0.073 ns
   * - starting utilization (floorplan check)
     - 55.7%
     - 55.9%
   * - cells synthesized, placed
     - 74,507, 84,209
     - 74,780, 83,968
   * - global-route overflow after repair
     - 6 gcell edges
     - 2 gcell edges
   * - power, clock network
     - 43.4 mW, 9.5 mW
     - 43.6 mW, 9.8 mW
   * - IR drop, VDD and VSS
     - 0.033%, 0.028%
     - 0.032%, 0.025%
   * - mutants, control
     - 100%, 80%
     - 96.7%, 80%

``make signoff`` ended as follows (65 min 37 s, with other jobs on the
machine):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 345 s
   PASS  sdc          21 of 21 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 3094 s
           note: survivor 23 (all): rtl/ceq_lane_row.sv:100: '!flush && advance && bc_valid' stuck at 1 ...
   SIGNOFF PASS maringa_ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   latch_setup worst_slack 0.896 at u_solver.u_iterate.g_word[53].latches[29]$_DLATCH_P_ ...
   from_latches setup worst_slack 0.809 from u_estimator.u_lags.u_window.g_word[13].latches[0]$_DLATCH_P_ ...

The mutant draw changed with the RTL. Mutant 23, which holds the pass-1 tag
enable of the lane row at one, was drawn in run R26 too, where sign-off's
own analysis set it aside as changing nothing that an output uses. In this
run that analysis did not decide it and it counts as a survivor. The tag
register loads ``bc_chip`` only while ``bc_pass`` is 0, and the broadcast
register changes ``bc_chip`` and ``bc_pass`` only at a load, so the mutant can
load a different value only in the cycle of a load that a flush drops, and
the flush also clears the results that would carry the tag. No project test
catches it, and this rests on reading the RTL, not on a proof.

Not checked here: the kit's whole DRC deck with its extra rules (run R31
runs it on release 1.4's GDS), pulse widths at the ends of the range
beyond the figures of the specification, and any capture-mode timing.
