#!/usr/bin/env bash
# Estimator unit test in both simulators

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  rtl/ceq_clock_gate.sv
  rtl/ceq_latch_array.sv
  rtl/ceq_scrambler.sv
  rtl/ceq_est_rmw.sv
  rtl/ceq_est_lags.sv
  rtl/ceq_estimator.sv
  tb/estimator_tb.sv
)

# A stop and a core reset in the middle of a sweep, each with random holds, then exactly 34
# of 36 reads and no memory holds, which gives the nominal cycle figure
runs=(
  "+trial=stop +seed=1"
  "+trial=reset +seed=2"
  "+trial=none +seed=3 +extra_hold=0 +em_hold=0 +et_hold=0"
)
passed=0
failed=0

# Judge a run by its own verdict line
verdict() {
  local log=$1
  local name=$2
  if [ "$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "$name: pass"
    passed=$((passed + 1))
  else
    echo "$name: FAIL, see $log"
    failed=$((failed + 1))
  fi
}

# Run each case in the four-state simulator
build=build/bench/estimator
mkdir -p "$build"
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  log=$build/four_state_$index.log
  echo "four-state simulator, $run"
  # shellcheck disable=SC2086
  tools/simulate.sh --top estimator_tb --seed 1 --timescale 1ns/1ps --threads 4 +define+FUNCTIONAL "${sources[@]}" $run 2>&1 \
    | tee "$log" | grep --line-buffered "^\[estimator\]" || true
  verdict "$log" "four-state $run"
done

# Build once for Verilator and run the same cases
echo "building estimator_tb for Verilator in $build/verilator"
if verilator --binary --timing -Wno-fatal -j 4 --top estimator_tb --timescale 1ns/1ps +define+FUNCTIONAL \
  -Mdir "$build/verilator" -o estimator_tb "${sources[@]}" > "$build/verilator_build.log" 2>&1; then
  for index in "${!runs[@]}"; do
    run=${runs[$index]}
    log=$build/verilator_$index.log
    echo "Verilator, $run"
    # shellcheck disable=SC2086
    "$build/verilator/estimator_tb" $run 2>&1 | tee "$log" | grep --line-buffered "^\[estimator\]" || true
    verdict "$log" "Verilator $run"
  done
else
  grep -m 20 "%Error" "$build/verilator_build.log" || true
  echo "Verilator build failed, see $build/verilator_build.log"
  failed=$((failed + ${#runs[@]}))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
