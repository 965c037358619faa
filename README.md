# Maringa-CEQ

Maringa-CEQ is the chip-level MMSE equalizer with decision-feedback
interference cancellation of an HSDPA handset modem. It takes both receive
antennas at two samples per chip, estimates the channel and the covariance
from the CPICH, solves for 64 complex taps by Gauss-Seidel sweeps, equalizes
every chip twice and hands cancelled chips to the demodulator. The first
pass feeds a despreader whose decisions are respread, convolved with the
channel estimate and subtracted from the buffered samples, so the second
pass equalizes cleaned samples, and each decided chip is added back in the
measure that the second pass removed it. It is one flat block, `maringa_ceq`, in IHP
SG13G2 with six SRAMs, at 138.24 MHz (36 core cycles a chip).

![Routed layout of release 1.5, run R33](runs/r33_routed.png)

This is **release 1.5**, commit `a416521`, and the block is signed off. The
release run R33 (record in `runs/r33_release.rst`) was made from a clean
clone with an empty build folder and a copy of the locked limits beside it.
`make signoff` ended `SIGNOFF PASS` with 29 checks passed, the lock check
included, and the project's own scripts passing, and `signoff run
signoff/maringa_ceq.toml --release` then ended `SIGNOFF PASS` with 30 checks
passed, the record check included, on the same build.
Release 1.5 keeps the chips that a stopped run left in the output FIFO
across the next start, where release 1.4 dropped them and let
`chip_valid` fall without a transfer. The ECO stage, the routed check, the
duty and latch reports and the views now take the routed layout's
parasitics as sign-off forms them, extracted from the DEF and scaled to each
corner (run R32), so the ECO stage decides on the slack that sign-off
judges. CI runs the equivalence proof even when `signoff/pending` lists it.
The scan enable tree carries an antenna diode at its first buffer, because
the new layout broke the antenna rule on the wire from the `scan_en` pin.
The block starts at 55.9% utilization on the frozen outline, with every
signal pin at its release 1.0 place. Release 1.4 (commit `3c63fd6`, run
R30), release 1.3 (commit `2658d6b`, run R26), release 1.2 (commit
`7a22749`, run R22), release 1.1 (commit `d3fdcae`, run R20) and release
1.0 (commit `e5195b8`, run R17) stay as they were, and `make signoff` in a
checkout of a release's commit rebuilds it. Later commits add the solver's
idle proof (`tests/run_solver_idle_proof.sh`) and date the views' SPEF
copies, so that `make views-check` no longer writes the views a second time.
The table gives each target against run R33's figures.

| Target | Limit | Measured in R33 |
|---|---|---|
| `clk_core` setup, func, slow corner (1.08 V, 125 C) | 7.233 ns, 0.22 ns uncertainty, 5% derates | +0.458 ns slack (a lag sum of the estimator) |
| `clk_core` duty cycle | high time 45% to 55% of the period at the pin (0.362 ns more uncertainty between the edges) | every transfer between the edges met: +0.597 ns setup or more at the slow corner, +3.47 ns hold or more (`make duty-report`, with sign-off's parasitics) |
| hold, func and shift, slow and fast corners | 50 ps uncertainty | +0.196 ns slow, +0.061 ns fast |
| `clk_ring` | 33.333 ns, asynchronous | met (worst slack of all clocks above) |
| scan shift, both clocks | 40 ns, with 2.0 ns more between the edges of `clk_core` | +15.3 ns setup, +0.061 ns hold |
| port budgets | `smp_*` 2.9 ns, `chip_*` 3.3 ns, `ring_*` 16.667 ns | met, port skew 0.082 ns |
| sustained throughput, `slip_cycles` over blocks 2 to 4 | at most 36 cycles | 0 (bench `workload`) |
| outline | about 1.3:1 at 56% starting utilization, fixed at the freeze | die 1,959.36 x 1,515.78 um as frozen (core 1.30:1); 55.9% starting and 57.6% placed (floorplan check) |
| cells | about 30,000, an estimate until trial synthesis (the specification's Size and lane count section gives the growth) | 74,738 synthesized (9,390 flops, 4,352 latches), 83,881 placed |
| static IR drop | 3% per rail | 0.032% on VDD (0.378 mV), 0.029% on VSS (0.352 mV), feed points every 100 um |
| DRC, LVS, antennas | clean | clean on the filled GDS (density met but for TopMetal2); the kit's whole DRC deck, extra rules included: no marker in the block on release 1.5's layout (run R35) |
| routing layers | Metal2 to TopMetal1, no TopMetal2 | 0 um on TopMetal2 |
| coverage | 90% of lines and branches | 99.4% lines, 98.4% branches |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30) and 80% (16 of 20) in `make signoff`, 96.7% and 80% in `--release` of R33 |
| RTL against the routed netlist | every register | proved but 1,159 of 33,633 points, which pass 20,000 random cycles; the prover gives EQUIVALENT on the placed netlist |
| power on the workload, typical corner | none | 43.4 mW, of which 9.7 mW in the clock network (release 1.4: 43.6 and 9.8 mW) |

The RTL was frozen at commit `4541bea`; later RTL changes need a reason from
a report, a review finding or a failing test. After the second review, the
covariance was made full (finding DR-13): the estimator keeps every lag at
the phase of each tap as 250 chip-rate words, the solver reads them in place
with two MACs, the channel taps and the channel file live in the decision
memory, and the first-weights solve zeroes its small taps. The revised plan
was reviewed twice more (DR-17 to DR-28 in `doc/design_review.rst`). The
covariance check in `make -C model check` passes, and so does the
first-weights check of the noise-free single-path case. Run R14 mended the
last failing check: the solver's one-bit pipeline tags are now packed
vectors, because sign-off's reading of the RTL numbered the bits of the
unpacked arrays in reverse and so paired them with the wrong netlist
registers. Release 1.0 closed the full covariance, the layout on the frozen
outline, the designed broadcast, scan-enable and reset trees, the ECO stage,
the mutant bars, the long runs, the equivalence proof, the metal and active
fill, and the hand-off views with their check and integration notes
(`doc/integration.rst`). Release 1.1 adds the area census (`make census`,
run R18) and the area recovery of run R19: register groups that share an
enable now sit behind clock gates, the lanes add each product into a ring of
partial sums from one multiplier stage, the solver's MACs form each complex
product from three real products, and the regenerator and estimator lost
registers that held what is read once. The size section of the
specification gives each change. Release 1.1's placer had moved all 85
signal pins inside their sides (run R20), so release 1.2 fixes every pin at
its release 1.0 place (`flow/pin_places.tcl`, written by
`scripts/pin_places.py` from release 1.0's routed DEF; runs R21 and R22).
Release 1.3 adds the latch arrays and the estimator's ten multiply-accumulates
(runs R24 to R26), after two more reviews of the revised plan (LA-1 to LA-8
and LB-1 to LB-4 in `doc/design_review.rst`). Release 1.4 is timed over the
duty-cycle range of `clk_core` (runs R29 and R30), after two more reviews
(DC-1 to DC-3 and DD-1 to DD-5). Release 1.5 mends the output FIFO across a
stop and a start, and its ECO stage and routed checks take sign-off's
parasitics (runs R32 and R33). These items stay open or known:

- On the workload's channel at 15 dB SNR, the output on the first weights
  has more symbol errors than the first pass (160 against 91 of 1,770 signs,
  `make -C model check`), because the second pass takes up the error of the
  one-block channel estimate.
- Two sentences of the requirements are not met as written: the channel taps
  are accumulated in the decision memory rather than with the covariance in
  the 256 x 48 SRAM, and 4 of every 10 blocks are not estimated while a solve
  reads the estimate (DR-23). No layout of the six SRAMs holds both.
- The solver's iterate, the regenerator's channel file and the estimator's
  sample window are held in latch arrays (`ceq_latch_array`, 4,352
  `sg13g2_dlhrq_1` latches, each word behind its own clock gate on the
  inverted clock), and the estimator runs ten complex multiply-accumulates
  over 25 sweeps instead of twelve over 21. Together they took the starting
  utilization from 61.7% to 55.7% (runs R24 and R25, after run R19's
  recovery from 66.1%). The latches are not on the scan chains, a departure
  from full scan that the design review records (LA-5). They are tested by
  two capture pulses, and no pattern generator is run, so their fault
  coverage is not measured. `make latch-report` gives their setup, hold and
  time borrowed at both corners; none borrows time. The arrays cost
  0.251 ns of setup slack (run R24) and the new schedule 0.093 ns more (run
  R25), so release 1.3 signed off with +0.078 ns, on a read from the
  iterate's latches, where release 1.2 had +0.422 ns.
- Every read from a latch and every word-gate enable has half a period,
  from or to the falling edge, so the duty cycle of `clk_core` takes from
  them. Release 1.3 was timed at 50% only. With the range of 45% to 55%,
  its layout broke 85 reads and 4 word-gate enables of the iterate, by up
  to 0.284 ns (run R29, `make duty-report` on run R26's database). Release
  1.4 registers the iterate's select output before any arithmetic and
  stages the iterate's address decoded (findings LA-2, DC-1 to DC-3 and
  DD-1 to DD-5 of `doc/design_review.rst`). The range is set as clock
  uncertainty on the transfers between the edges. It reaches sign-off's
  setup and hold checks and the word gates' enable checks, but not the
  minimum pulse width checks or the latches' largest time borrow, which
  take the nominal waveform (the shorter phase still has 3.255 ns against
  at most 0.85 ns asked). The tester's fall of `scan_en` before the last shift
  cycle's falling edge, which the latch test needs, is not timed.
- The kit's extra DRC rules are not part of sign-off, which leaves them out
  at this size. `make drc-full` runs the kit's whole deck with them on the
  filled GDS, one thread a deck. On release 1.5's layout, rebuilt from
  its layout inputs (run R35, five decks side by side with three threads
  each), every deck ended, the extra rules after 1 h 33 min, with no marker
  in the block; the only markers are 3,328 off-grid Metal1 pins inside the
  kit's SRAMs. Sign-off's slack and power groups gave the rebuild the
  figures of release 1.5 (run R33), but its GDS bytes were not compared
  with R33's, which is gone with the old machine. Run R34 on R33's own GDS
  found the same in the 37 table decks and was lost before its extra rules
  ended. Release 1.3's filled GDS (run R28) also passed every deck. The
  extra rules on release 1.4 (run R31) were stopped before they ended. On
  release 1.2's layout (run R23) the 37 table decks found the same, but KLayout crashed in the extra rules on fifteen threads
  after 77 minutes, and a one-thread run of them (run R27) was ended by
  the machine's shutdown after at least 3 h 15 min, so release 1.2 stays
  unchecked by the extra rules. The GDS that sign-off reads is filled by
  `make fill` and meets the kit's density rules on every layer but
  TopMetal2, which the block leaves empty for the modem top (0% against a
  25% minimum, run R16). Sign-off runs no density rules.
- The mutant score depends on the draw, and the draw on the RTL. On release
  1.1's RTL, run R19 read 96.7% (its survivor holds a lane's tag enable at
  one, which changes no chip in the bench), runs R20 and R22 read 100% in
  `make signoff` and in `--release` alike, and on release 1.3's RTL run
  R26 reads 100% and 80%, with the same four control survivors. On release
  1.4's RTL, runs R29 and R30 read 96.7% and 80%. Their fifth survivor is
  run R19's, which holds the lane row's pass-1 tag enable at one. Sign-off's
  own analysis set it aside in run R26 as changing nothing that an output
  uses, and left it undecided in runs R29 and R30. By reading the RTL, the
  tag can then take a different chip number only in the cycle of a
  broadcast load that a flush drops, and the flush also clears the results
  that would carry it. No project test catches it. On release 1.5's RTL,
  run R33 reads 93.3% and 80% in `make signoff`, with the same five
  survivors and one more, which ignores bit 0 of the solver's pipeline
  stage 3 where its idle flag is formed. Sign-off's own analysis proved that
  one equivalent in the `--release` step (96.7% and 80%). It passes the
  solver's unit bench and the schedule tests.
  `tests/run_solver_idle_proof.sh` proves by induction, with the rest of the
  solver left free, that the idle flag never depends on that bit, because
  the four raw reads always travel as a run of four, and it fails on a copy
  that issues a lone raw read. That proof came after the release commit. In
  control
  logic every draw so far leaves four survivors, which sign-off still
  counts, because its bench may not reach inside the block and none of
  them reaches a port in its runs. Three now fail a test of the project,
  each seen to fail on the mutant: the regenerator's flush
  (`tests/run_regenerator.sh`, a unit bench that cuts runs by flushes),
  `m2_slot` without a reset (`tests/run_reset_x.sh`, which now needs a
  known enable at every clock gate from the core reset on), and the
  sequencer's flush term (`tests/run_restart.sh`, one overrun pulse and
  one restart for each overrun). The regenerator's bench catches the flush
  mutant after the flushes at offsets 5 and 21 of its 49, and those are
  the only offsets at which the mutant changes a port. The flag that it
  leaves set reaches a port only when the flush follows the selection of
  the last code sum of a 16-tap block, and a scratch simulation of both
  copies side by side over 40 seeds found every port equal in every cycle
  after the other 47 flushes. The fourth, the solver's channel-write
  request held low, changes nothing that can be observed, because
  `req_part` is read only with a read grant and every read writes it
  first. `tests/run_solver_proof.sh` proves by induction, with every
  register of the solver outside its tap-read request and tag stages left
  free, that each pending read carries the part of its own address and
  that each valid tag stage holds a granted read with that part. It proves
  the same on the mutant, and fails on a copy whose channel reads also
  leave `req_part` unwritten, which leaves the block-0 solve without a
  result in the solver's unit bench. That the rest of the solver reads a
  tag only in a valid stage rests on reading its four uses. On release
  1.0's RTL, runs R14 to R17 drew two sets (83.3% to 90%). Their survivors
  there were the equalizer's bank select (`tests/run_cbuf_reads.sh`
  catches it), the solver's `heads_ready` inverted (`tests/run_solver.sh`
  catches it), a constant of the solver's gain clear, and bit 23 of the
  regenerator's odd accumulator, which by reasoning cancels over every sum
  (a 12-million-cycle comparison found no difference, and a proof attempt
  ended undecided).
- The timing leaves out the coupling of the metal fill, which lies 0.42 um
  from the wires on Metal1 to Metal5.
- The ECO stage found nothing to fix on runs R14, R20, R22, R26, R30 and R33. It repaired a real 2 ps
  hold miss on a build with the router's hold margin at zero (run R13).
- One `ring_update` less than about four core cycles before a ring reset
  can be lost (the core then keeps its previous configuration), and the
  slicer amplitude is exact only near the level it was chosen for (see the
  specification's known limitations).

## Using the repository

You need the installed `signoff` command, which is the project's sign-off
and judges every level; only SIGNOFF PASS is signed off. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each one runs are listed in `tools/README.rst`. The flow also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`),
OpenROAD, Verilator, a C compiler and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs, listed below |
| `make -C model cases` | rebuilds the test cases in `tests/cases/` from the generator and the reference model |
| `make -C model check` | the model's own checks and the covariance check against the exact MMSE weights (needs numpy) |
| `make place` | synthesis, floorplan, scan swap, placement and chain stitching |
| `make census` | the standard-cell area of the synthesized netlist by unit and by class of logic |
| `make latch-report` | the latch arrays' setup, hold and time borrowed at both corners, on the placed database or on `LATCH_LAYOUT` |
| `make duty-report` | every path between the two edges of a clock and every latch data check, by array and kind, in both modes at both corners, on the routed database or on `DUTY_LAYOUT` |
| `make final` | clock tree, routing, filler cells, the ECO stage, the merged GDS and its fill |
| `make fill` | the merged GDS with metal and active fill, held to the kit's density rules |
| `make eco` | the ECO stage on the routed database alone |
| `make views` | the hand-off views (GDS, LEF, Liberty slow and fast, netlist, SPEF at both corners, SDC of each mode) |
| `make views-check` | the views against the routed layout and its own timing report |
| `make drc-full` | the kit's whole DRC deck with its extra rules on the filled GDS (not part of `make signoff`) |
| `make signoff` | the whole sign-off run on the routed layout, then the project's own scripts |
| `tests/run_bench.sh` | the testbench runs in the simulator, outside sign-off |
| `tests/run_lanes.sh` | the design at 4, 5 and 6 lanes against the model |
| `tests/run_reset_x.sh` | the four-state check that no control output is unknown after reset |
| `tests/run_ring_cdc.sh` | the ring crossing with synchronizers that resolve late, in four states |
| `tests/run_scan_shift.sh` | a shift through all nine scan chains of the placed netlist |
| `tests/run_schedule.sh` | the estimator's and solver's cycle bounds, the ring's sweep count and the decision memory's clients, on the RTL |
| `tests/run_estimator.sh`, `tests/run_solver.sh` | the estimator and the solver against the specification's formulas |
| `tests/run_cbuf_reads.sh` | every chip-buffer SRAM enable against its reader |
| `tests/run_regenerator.sh` | the regenerator's results across flushes, against the specification's sums |
| `tests/run_latch_array.sh` | the latch array at 64 x 32 with decoded staging and at 16 x 8 against a flop array, with clears, core resets and shifts |
| `tests/run_restart.sh` | one overrun pulse, one restart and one zero run at the port for each overrun |
| `tests/run_stop_start.sh` | six stops with chips held in the output FIFO and a start after each, at the lanes given by `--lanes` (4 by default) |
| `tests/run_solver_proof.sh` | the solver's tap-read tags, proved by induction with the rest of the solver left free |
| `tests/run_solver_idle_proof.sh` | the solver's idle flag, proved by induction never to depend on bit 0 of pipeline stage 3 or 4, with the rest of the solver left free |
| `tests/run_long.sh` | an overrun across a frame wrap, the start at frame chip 1,000 and an overrun across chip 65,536 |

CI (`.ci/run`, then `make ci`) runs `signoff run signoff/maringa_ceq.toml
--only lock,design,bench,coverage,mutants`, the model's checks, the
four-state reset check, the ring crossing test, the schedule checks, the
regenerator's and the latch array's unit benches, the restart check, the stop and start run at four lanes, the solver's tap-read and idle proofs, the flow through placement with its fatal checks, the early sign-off checks on
the placed layout, the equivalence of the placed netlist with the RTL, and
the floorplan and scan target check. `make signoff` runs the rest of the
project's own scripts after the sign-off command.

## Documents

- `doc/plan.rst`: the specification, with the schedule, formats, floorplan
  and clocking
- `doc/interface.rst`: ports, ring registers and the outcome wherever
  requests meet
- `doc/integration.rst`: integration notes for the chip team
- `doc/design_review.rst`: the review table and the test that covers each
  finding
- `runs/runs.rst`: the run table, with a record of each run that decided
  something

The block is flat, so there is no flat-timing script across a hierarchy.
