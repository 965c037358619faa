#!/usr/bin/env bash
# Regenerator unit bench in Verilator and in the four-state simulator

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
build=build/bench/regenerator
rtl_dir=rtl
seeds=${SEEDS:-"1 2"}
passed=0
failed=0

# Take --rtl DIR to check another copy of the RTL
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR]"; exit 2 ;;
  esac
done
if [ "$rtl_dir" != rtl ]; then
  build=build/bench/regenerator_$(basename "$(dirname "$(realpath "$rtl_dir")")")
fi
mkdir -p "$build"

sources=(
  "$rtl_dir/ceq_pkg.sv"
  "$rtl_dir/ceq_clock_gate.sv"
  "$rtl_dir/ceq_latch_array.sv"
  "$rtl_dir/ceq_regenerator.sv"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  tb/regenerator_tb.sv
)

# Pass a run only on the bench's own verdict
verdict() {
  local log=$1 name=$2 seconds=$3
  grep "^\[regenerator\]" "$log" || true
  if [ "$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "%Error\|Assertion failed\|ERROR:" "$log"; then
    echo "$name: pass in $seconds s"
    passed=$((passed + 1))
  else
    grep -m 5 "%Error\|Assertion\|ERROR:" "$log" || true
    echo "$name: FAIL in $seconds s, see $log"
    failed=$((failed + 1))
  fi
}

# Build once in Verilator and run each seed
echo "building regenerator_tb from $rtl_dir in Verilator"
if verilator --binary --timing -Wno-fatal -j "$threads" --top regenerator_tb --timescale 1ns/1ps --x-initial unique \
  -Mdir "$build/verilator" -o regenerator_tb +define+FUNCTIONAL "${sources[@]}" > "$build/build.log" 2>&1; then
  for seed in $seeds; do
    echo "running seed $seed in Verilator"
    start=$(date +%s)
    "$build/verilator/regenerator_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" +period_ns=7.233 > "$build/verilator_$seed.log" 2>&1 || true
    verdict "$build/verilator_$seed.log" "Verilator, seed $seed" $(( $(date +%s) - start ))
  done
else
  grep -m 20 "%Error" "$build/build.log" || true
  echo "build failed, see $build/build.log"
  failed=$((failed + 1))
fi

# Run the first seed in four states
seed=$(echo $seeds | cut -d' ' -f1)
echo "running seed $seed in the four-state simulator"
start=$(date +%s)
tools/simulate.sh --top regenerator_tb --seed "$seed" --timescale 1ns/1ps --threads "$threads" +define+FUNCTIONAL \
  "${sources[@]}" +seed="$seed" > "$build/four_state_$seed.log" 2>&1 || true
verdict "$build/four_state_$seed.log" "four-state, seed $seed" $(( $(date +%s) - start ))

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "REGENERATOR PASS"
else
  echo "REGENERATOR FAIL"
  exit 1
fi
