#!/usr/bin/env bash
# Solver unit bench in Verilator and in the four-state simulator

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-4}
build=build/bench/solver
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seeds=${SEEDS:-"1 2 3"}
passed=0
failed=0
mkdir -p "$build"

sources=(
  rtl/ceq_pkg.sv
  rtl/ceq_clock_gate.sv
  rtl/ceq_latch_array.sv
  rtl/ceq_sram_256x32.sv
  rtl/ceq_sram_256x48.sv
  rtl/ceq_solver_norm.sv
  rtl/ceq_solver_recip.sv
  rtl/ceq_solver.sv
  rtl/ceq_est_memory.sv
  rtl/ceq_dec_memory.sv
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  tb/solver_tb.sv
)

# Pass a run only on the bench's own verdict
verdict() {
  local log=$1 name=$2
  grep --line-buffered -v "sweep [0-9]* ends" "$log" | grep "^\[solver\]" || true
  if [ "$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "$name: pass"
    passed=$((passed + 1))
  else
    grep -m 10 -E "Error|error" "$log" || true
    echo "$name: FAIL, see $log"
    failed=$((failed + 1))
  fi
}

# Build once in Verilator
echo "building solver_tb in Verilator"
if ! verilator --binary --timing -Wno-fatal -j "$threads" --top solver_tb --timescale 1ns/1ps \
  -Mdir "$build/verilator" -o solver_tb +define+FUNCTIONAL "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log" || true
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run each seed, printing the cycles of every sweep for the first
for seed in $seeds; do
  echo "running seed $seed in Verilator"
  "$build/verilator/solver_tb" +seed="$seed" +period_ns=7.233 > "$build/verilator_$seed.log" 2>&1 || true
  if [ "$seed" = "$(echo $seeds | cut -d' ' -f1)" ]; then
    grep "sweep [0-9]* ends" "$build/verilator_$seed.log" || true
  fi
  verdict "$build/verilator_$seed.log" "Verilator, seed $seed"
done

# Run the first seed in four states
seed=$(echo $seeds | cut -d' ' -f1)
echo "running seed $seed in the four-state simulator"
tools/simulate.sh --top solver_tb --seed "$seed" --timescale 1ns/1ps --threads "$threads" +define+FUNCTIONAL \
  "${sources[@]}" +seed="$seed" > "$build/four_state_$seed.log" 2>&1 || true
verdict "$build/four_state_$seed.log" "four-state, seed $seed"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
