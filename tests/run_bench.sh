#!/usr/bin/env bash
# Top-level testbench runs

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
period=7.233
simulator=verilator
long=0
tests=()

# Take --four-state for the four-state simulator, --long for the air starting at frame chip 1,000.
# A test may carry plusargs of its own, as in "overrun_wrap +case_dir=build/long_cases/noise9".
for word in "$@"; do
  case "$word" in
    --four-state) simulator=four-state ;;
    --long) long=1 ;;
    *) tests+=("$word") ;;
  esac
done
if [ "${#tests[@]}" -eq 0 ]; then
  tests=(workload single_path fullscale noise9 diverge first_saturate first_tap_clip reset_core reset_ring frame_late backpressure overrun ring collide)
fi
runs=()
for test in "${tests[@]}"; do
  runs+=("+test=$test")
done
if [ "$long" -eq 1 ]; then
  runs+=("+test=frame_late +frame_chip=1000")
fi

sources=(
  +define+FUNCTIONAL
  -f rtl/files.f
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  tb/ceq_bench.sv
  tb/maringa_ceq_tb.sv
)
build=build/bench/$simulator
mkdir -p "$build"

# Build once for Verilator, optimized as sign-off builds it
if [ "$simulator" = verilator ]; then
  echo "building maringa_ceq_tb in $build"
  verilator --binary --timing -Wno-fatal -j "$threads" --top maringa_ceq_tb --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Mdir "$build" -o maringa_ceq_tb "${sources[@]}" > "$build/build.log" 2>&1 || {
      grep -m 20 "%Error" "$build/build.log" || true
      echo "build failed, see $build/build.log"
      exit 1
    }
fi

# Run each test from the project root, with the period last as sign-off adds it
passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ +/,/g; s/+//g; s#/#_#g')
  log="$build/$name.log"
  read -r -a plusargs <<< "$run"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$build/maringa_ceq_tb" +verilator+seed+1 "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1 || true
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  else
    tools/simulate.sh --top maringa_ceq_tb --seed 1 --timescale 1ns/1ps --threads "$threads" --cache "$build/cache" \
      "${sources[@]}" "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
  fi
  seconds=${seconds:-0}
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1 || true)
  checked=$(sed -n 's/^\[bench\] [^ ]*: [0-9]* core cycles, \([0-9]*\) chips checked.*/\1 chips/p' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL$\|%Error\|ERROR:" "$log"; then
    passed=$((passed + 1))
    printf "%-26s pass  %6.2f s  %s  %s\n" "$name" "$seconds" "$checked" "$(grep -h "^FIGURE" "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "%-26s FAIL  %6.2f s  see %s\n" "$name" "$seconds" "$log"
    grep -m 3 "error:\|%Error\|ERROR:" "$log" | sed 's/^/    /' || true
  fi
done

printf "all runs took %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
