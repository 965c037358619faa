#!/usr/bin/env bash
# Ring and core crossing test

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench/ring_cdc
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Simulate in four states with the kit's SRAM and cell models, showing each trial
echo "simulating ring_cdc_tb in four states"
tools/simulate.sh --top ring_cdc_tb --seed 1 --timescale 1ns/1ps --threads 4 +define+FUNCTIONAL \
  -f rtl/files.f \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  tb/ring_cdc_tb.sv 2>&1 | tee "$build/run.log" | grep --line-buffered "^\[ring_cdc\]" || true

# Pass only on the bench's own verdict
if [ "$(grep -E "^BENCH (PASS|FAIL)$" "$build/run.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "1 passed, 0 failed"
else
  echo "ring_cdc_tb failed, see $build/run.log"
  tail -n 5 "$build/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
