#!/usr/bin/env bash
# Chip-buffer SRAM activity check

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
period=7.233
build=build/bench/cbuf_reads
tests=("$@")
if [ "${#tests[@]}" -eq 0 ]; then
  tests=(collide overrun fullscale)
fi
mkdir -p "$build"

# Build the bench with the SRAM monitor on top
echo "building cbuf_reads_tb in $build"
verilator --binary --timing -Wno-fatal -j "$threads" --top cbuf_reads_tb --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Mdir "$build" -o cbuf_reads_tb +define+FUNCTIONAL -f rtl/files.f \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  tb/ceq_bench.sv tb/cbuf_reads_tb.sv > "$build/build.log" 2>&1 || {
    grep -m 20 "%Error" "$build/build.log" || true
    echo "build failed, see $build/build.log"
    exit 1
  }

# Run each test and pass only on the bench's verdict with no chip-buffer error
passed=0
failed=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  "$build/cbuf_reads_tb" +verilator+seed+1 "+test=$test" "+period_ns=$period" > "$log" 2>&1 || true
  grep "^\[cbuf_reads\]" "$log" | sed "s/^/$test: /"
  # The collide run must make the writer wait for an equalizer read
  held=$(sed -n 's/^\[cbuf_reads\] .*, \([0-9]*\) writes held a cycle$/\1/p' "$log")
  if [ "$test" = collide ] && [ "${held:-0}" -eq 0 ]; then
    echo "$test: no write waited for an equalizer read"
    held=missing
  fi
  if [ "$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)" = "BENCH PASS" ] \
      && grep -q "^\[cbuf_reads\] 0 chip-buffer errors$" "$log" && [ "$held" != missing ]; then
    passed=$((passed + 1))
    echo "$test: pass"
  else
    failed=$((failed + 1))
    echo "$test: FAIL, see $log"
    grep -m 3 "error:" "$log" | sed 's/^/    /' || true
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
