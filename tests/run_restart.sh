#!/usr/bin/env bash
# Overrun and restart count check

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
period=7.233
rtl_dir=rtl
build=build/bench/restart
tests=()

# Take --rtl DIR to check another copy of the RTL, and overrun test names
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    *) tests+=("$1"); shift ;;
  esac
done
if [ "${#tests[@]}" -eq 0 ]; then
  tests=(overrun)
fi
if [ "$rtl_dir" != rtl ]; then
  build=build/bench/restart_$(basename "$(dirname "$(realpath "$rtl_dir")")")
fi
mkdir -p "$build"
sed "s#^rtl/#$rtl_dir/#" rtl/files.f > "$build/files.f"

# Build the bench with the restart monitor on top
echo "building restart_tb from $rtl_dir in $build"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -j "$threads" --top restart_tb --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Mdir "$build" -o restart_tb +define+FUNCTIONAL -f "$build/files.f" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  tb/ceq_bench.sv tb/restart_tb.sv > "$build/build.log" 2>&1 || {
    grep -m 20 "%Error" "$build/build.log" || true
    echo "build failed, see $build/build.log"
    echo "RESTART FAIL"
    exit 1
  }
echo "built in $(( $(date +%s) - start )) s"

# Run each test and pass only on the bench's verdict with no restart error
passed=0
failed=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  echo "running $test"
  "$build/restart_tb" +verilator+seed+1 "+test=$test" "+period_ns=$period" > "$log" 2>&1 || true
  grep "^\[restart\]\|zero chips\|error:" "$log" | sed "s/^/$test: /" || true
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  if [ "$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)" = "BENCH PASS" ] \
      && grep -q "^\[restart\] 0 restart errors$" "$log"; then
    passed=$((passed + 1))
    echo "$test: pass in ${seconds:-?} s"
  else
    failed=$((failed + 1))
    echo "$test: FAIL in ${seconds:-?} s, see $log"
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "RESTART PASS"
else
  echo "RESTART FAIL"
  exit 1
fi
