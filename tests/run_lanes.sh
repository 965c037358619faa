#!/usr/bin/env bash
# Backlog drain rate at 4, 5 and 6 lanes

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
passed=0
failed=0

for lanes in 4 5 6; do
  build=build/bench/lanes_$lanes

  # Build with the lane count set from the command line
  echo "building lanes_tb with LANES = $lanes"
  mkdir -p "$build"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top lanes_tb --timescale 1ns/1ps \
    -Mdir "$build" -o lanes_tb +define+FUNCTIONAL -GLANES=$lanes \
    -f rtl/files.f \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    tb/ceq_bench.sv tb/lanes_tb.sv > "$build/build.log" 2>&1; then
    grep -m 20 "%Error" "$build/build.log" || true
    echo "LANES = $lanes: build failed, see $build/build.log"
    failed=$((failed + 1))
    continue
  fi

  # Drain the backlog and compare every chip
  "$build/lanes_tb" +test=lanes +period_ns=7.233 > "$build/run.log" 2>&1 || true
  grep "cycles per chip\|error:" "$build/run.log" || true
  if [ "$(grep -E "^BENCH (PASS|FAIL)$" "$build/run.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "LANES = $lanes: pass"
    passed=$((passed + 1))
  else
    echo "LANES = $lanes: FAIL, see $build/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
