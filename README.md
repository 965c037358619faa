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

![Routed layout of run R08](runs/r08_routed.png)

The block is **not signed off**. The last whole sign-off run (run R08, by
`make signoff` at commit `dcbf580`, on the frozen outline) ended
`SIGNOFF OPEN`: every check passed except the mutant score, which stands in
`signoff/pending` with its figure, and the project's own checks passed. The
table gives each target against that run's figures.

| Target | Limit | Measured in R08 |
|---|---|---|
| `clk_core` setup, func, slow corner (1.08 V, 125 C) | 7.233 ns, 0.22 ns uncertainty, 5% derates | +0.652 ns slack |
| hold, func and shift, slow and fast corners | 50 ps uncertainty | +0.210 ns slow, +0.056 ns fast |
| `clk_ring` | 33.333 ns, asynchronous | met (worst slack of all clocks above) |
| scan shift, both clocks | 40 ns | +28.9 ns setup, +0.056 ns hold |
| port budgets | `smp_*` 2.9 ns, `chip_*` 3.3 ns, `ring_*` 16.667 ns | met, port skew 0.061 ns |
| sustained throughput, `slip_cycles` over blocks 2 to 4 | at most 36 cycles | 0 (bench `workload`) |
| outline | about 1.3:1 at 56% starting utilization | die 1,959.36 x 1,515.78 um, core 1.30:1 at 55.9% at the freeze (60.6% placed) |
| cells | the limits' setting of 85,000, at most 1.5 times that (the specification plans about 66,500) | 67,145 synthesized (63,580 without buffers and ties) |
| static IR drop | 3% per rail | 0.03% (0.40 mV), feed points every 100 um |
| DRC, LVS, antennas | clean | clean (the kit's extra DRC rules not run) |
| routing layers | Metal2 to TopMetal1, no TopMetal2 | 0 um on TopMetal2 |
| coverage | 90% of lines and branches | 99.2% lines, 98.6% branches |
| mutants | 85% of 30, 70% of 20 in control logic | **80.0%** (24 of 30), 85% (after R08, with one more bench trial) |
| power on the workload, typical corner | none | 63.2 mW |

The RTL was frozen at commit `4541bea`; later RTL changes need a reason from
a report, a review finding or a failing test. A second review of the plan
(findings DR-12 to DR-16 in `doc/design_review.rst`) changed the add-back,
the handling of a rejected first solve, the configuration copy and the ring's
update toggle, with the outline kept. The open items are these:

- The mutant score misses its bar. The RTL changes of the second review
  moved the draw, and six survivors remain: two registers without a reset
  that are written before use, a chip-buffer bank select that only adds an
  unused read, an accumulator bit that cancels over a sum, a one-cycle delay
  of a chip step and a moved clear of the gain sum. None changes a chip or a
  port within a bench run (run R08 and the bench run after it).
- On the workload's channel at 15 dB SNR, the output on the first weights
  has more symbol errors than the first pass (193 against 87 of 1,440 signs
  in blocks 2 to 4, `make -C model check`), because the second pass takes up
  the error of the one-block channel estimate. The noise-free single-path
  case reproduces every symbol from block 2 on.
- With the add-back scaled by the equalizer gain, wrong first-pass decisions
  no longer reach the output, but on the workload's channel at 8 to 12 dB
  SNR the output can still have more symbol errors than the first pass,
  because the second pass takes up the error of the channel estimate.
- An overrun across a frame wrap is not run (it needs about 1.4 million
  cycles), and the start at frame chip 1,000 runs only outside sign-off's
  time budget, with `tests/run_bench.sh --long`. The sign-off run sets run at
  frame chip 36,400.
- The kit's extra DRC rules and its density rules were not run, and the IR
  drop rests on an assumed 100 um pitch of the modem's TopMetal2 straps.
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
| `make final` | clock tree, routing, fill and the merged GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC) |
| `make signoff` | the whole sign-off run on the routed layout |
| `tests/run_bench.sh` | the testbench runs in the simulator, outside sign-off |
| `tests/run_lanes.sh` | the design at 4, 5 and 6 lanes against the model |
| `tests/run_reset_x.sh` | the four-state check that no control output is unknown after reset |
| `tests/run_ring_cdc.sh` | the ring crossing with synchronizers that resolve late, in four states |
| `tests/run_scan_shift.sh` | a shift through all nine scan chains of the placed netlist |

CI (`.ci/run`, then `make ci`) runs `signoff run signoff/maringa_ceq.toml
--only lock,design,bench,coverage,mutants`, the four-state reset check, the
ring crossing test, the flow through placement with its fatal checks, equivalence of the placed
netlist with the RTL, the early sign-off checks on the placed layout, and the
floorplan and scan target check. The model's own checks are left out of CI,
because two of them are listed misses (`signoff/pending`).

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
