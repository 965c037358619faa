#!/usr/bin/env bash
# Four-state check of the control outputs after reset

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench/reset_x
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-2}
rtl_dir=rtl

# Take --rtl DIR to check another copy of the RTL
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR]"; exit 2 ;;
  esac
done
if [ "$rtl_dir" != rtl ]; then
  build=build/bench/reset_x_$(basename "$(dirname "$(realpath "$rtl_dir")")")
fi
mkdir -p "$build"
sed "s#^rtl/#$rtl_dir/#" rtl/files.f > "$build/files.f"

# Simulate in four states with the kit's SRAM and cell models
echo "simulating reset_x_tb in four states from $rtl_dir"
start=$(date +%s)
tools/simulate.sh --top reset_x_tb --seed 1 --timescale 1ns/1ps --threads "$threads" +define+FUNCTIONAL \
  -f "$build/files.f" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  tb/reset_x_tb.sv > "$build/run.log" 2>&1 || true
grep "^\[reset_x\]" "$build/run.log" || true
echo "simulated in $(( $(date +%s) - start )) s"

# Pass only on the bench's own verdict
if [ "$(grep -E "^BENCH (PASS|FAIL)$" "$build/run.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "1 passed, 0 failed"
else
  echo "reset_x_tb failed, see $build/run.log"
  tail -n 5 "$build/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
