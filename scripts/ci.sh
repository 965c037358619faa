#!/bin/bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${THREADS:-8}
signoff_cores=${SIGNOFF_CORES:-12}

passed=0
failed=0
started=$(date +%s)

# Run one step, keep going after a failure, and count both
placed=1
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "ci: $name: starting"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name: passed in $(( $(date +%s) - begin )) s"
    return 0
  fi
  failed=$((failed + 1))
  echo "ci: $name: FAILED in $(( $(date +%s) - begin )) s"
  return 1
}

# Check that the tools the run needs are on this machine
step tools make tools-check

# Sign-off's lock, design, testbench, coverage and mutant checks
step signoff-function signoff run signoff/maringa_ceq.toml --only lock,design,bench,coverage,mutants -j "$signoff_cores" --out build/signoff/ci_function

# Reference model against its independent recomputation, and the covariance check
step model make -C model check

# Control outputs known after reset, in four states
step reset-x bash tests/run_reset_x.sh

# Ring crossing with synchronizers that resolve late
step ring-crossing bash tests/run_ring_cdc.sh

# Estimator and solver timing against the schedule, and the decision memory's clients
step schedule bash tests/run_schedule.sh

# Regenerator results across flushes, against the specification's sums
step regenerator bash tests/run_regenerator.sh

# Latch array against a flop array, at two sizes
step latch-array bash tests/run_latch_array.sh

# One overrun pulse, one restart and one zero run for each overrun
step restart bash tests/run_restart.sh

# Chips held in the output FIFO across a stop and a start
step stop-start bash tests/run_stop_start.sh

# Solver tap-read tags by induction
step solver-proof bash tests/run_solver_proof.sh

# Solver's idle flag against its iterate pipeline, by induction
step solver-idle-proof bash tests/run_solver_idle_proof.sh

# Synthesis, floorplan and placement, with the flow's own fatal checks
step place make place THREADS=$threads || placed=0

# Skip what needs the placement when it failed, and count those as failed
after_place() {
  if [ "$placed" -eq 1 ]; then
    step "$@"
  else
    failed=$((failed + 1))
    echo "ci: $1: FAILED, not run without a placement"
  fi
}

# Run a step that signoff/pending may list as a miss. A listed step still runs: its failure is reported with the
# row and counted as listed, and its pass fails until the row is taken out.
listed=0
listed_step() {
  local name=$1
  local row
  shift
  row=$(grep -E "^$name " signoff/pending) || row=""
  if [ -z "$row" ]; then
    after_place "$name" "$@"
    return
  fi
  if [ "$placed" -ne 1 ]; then
    failed=$((failed + 1))
    echo "ci: $name: FAILED, not run without a placement"
    return
  fi
  echo "ci: $name: starting, listed in signoff/pending: ${row#$name }"
  if "$@"; then
    failed=$((failed + 1))
    echo "ci: $name: FAILED, it passes but signoff/pending still lists it"
  else
    listed=$((listed + 1))
    echo "ci: $name: LISTED MISS, still failing: ${row#$name }"
  fi
}

# Equivalence of the placed netlist with the RTL
listed_step equivalence make equivalence THREADS=$threads

# Sign-off's early checks on the placed layout
after_place signoff-early make early

# Floorplan and scan targets
after_place floorplan make floorplan-check

echo "ci: finished in $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed, $listed listed as misses"
[ "$failed" -eq 0 ]
