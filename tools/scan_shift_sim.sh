#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist

set -euo pipefail
netlist=$1
work=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Give every scan flop 1 ns of clock-to-output. The kit's models have zero
# delays, and without a clock tree a flop behind a clock gate must still take
# its neighbour's old value, as it will once the tree is balanced.
sdf=$work/scan_flops.sdf
{
  echo '(DELAYFILE'
  echo '  (SDFVERSION "3.0")'
  echo '  (DESIGN "maringa_ceq")'
  echo '  (TIMESCALE 1ns)'
  for cell in $(grep -o '\bsg13g2_sdf[a-z0-9_]*' "$netlist" | sort -u); do
    echo "  (CELL (CELLTYPE \"$cell\") (INSTANCE *)"
    echo '    (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (1.0:1.0:1.0) (1.0:1.0:1.0)))))'
  done
  echo ')'
} > "$sdf"

# Run the bench with the kit's cell and SRAM models, timing checks off
exec poppy sim --threads 4 --build-threads 4 --top scan_shift_tb --timescale 1ns/1ps +define+FUNCTIONAL \
  -notimingchecks -sdf "typ:scan_shift_tb.dut=$sdf" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$netlist" "$@"
