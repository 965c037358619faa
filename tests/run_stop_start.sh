#!/usr/bin/env bash
# Chips held in the output FIFO across a stop and a start

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Report a failure on any step that stops the script
trap 'echo "STOP START FAIL"' ERR
threads=${THREADS:-4}
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref" ]; then
  echo "the IHP SG13G2 kit is not under PDK_ROOT (${PDK_ROOT:-unset})"
  echo "STOP START FAIL"
  exit 1
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
period=7.233
rtl_dir=rtl
lanes_list=4
other_code=50
case_dir=tests/cases/workload

# Take --rtl DIR to check another copy of the RTL, --lanes 4,5,6 for other lane counts
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    --lanes) lanes_list=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--lanes LIST]"; echo "STOP START FAIL"; exit 1 ;;
  esac
done
build=build/bench/stop_start
if [ "$rtl_dir" != rtl ]; then
  build=build/bench/stop_start_$(basename "$(dirname "$(realpath "$rtl_dir")")")
fi
mkdir -p "$build"
sed "s#^rtl/#$rtl_dir/#" rtl/files.f > "$build/files.f"

# Build the model and check that it gives the case's own chips
echo "running the model on $case_dir"
for file in samples.hex config.hex chips.hex; do
  if [ ! -s "$case_dir/$file" ]; then
    echo "$case_dir/$file is missing or empty"
    echo "STOP START FAIL"
    exit 1
  fi
done
case_chips=$(grep -vc '^//' "$case_dir/chips.hex" || true)
if [ "$case_chips" -eq 0 ]; then
  echo "$case_dir/chips.hex holds no chips"
  echo "STOP START FAIL"
  exit 1
fi
if ! cc -O2 -std=c99 -o "$build/ceq_model" model/ceq_model.c -lm; then
  echo "the model does not build"
  echo "STOP START FAIL"
  exit 1
fi
own=$build/code_own
mkdir -p "$own"
cp "$case_dir/samples.hex" "$case_dir/config.hex" "$own/"
rm -f "$own/chips.hex"
if ! "$build/ceq_model" -s -o "$own" "$own" > "$own/model.log" 2>&1; then
  echo "the model failed on $case_dir, see $own/model.log"
  echo "STOP START FAIL"
  exit 1
fi
if [ ! -s "$own/chips.hex" ] || ! cmp -s <(grep -v '^//' "$own/chips.hex") <(grep -v '^//' "$case_dir/chips.hex"); then
  echo "the model does not give the chips of $case_dir, see $own"
  echo "STOP START FAIL"
  exit 1
fi
echo "the model gives the $case_chips chips of $case_dir"

# Expected chips of the same samples with the other code number
other=$build/code_$other_code
mkdir -p "$other"
cp "$case_dir/samples.hex" "$other/samples.hex"
word=$(grep -v '^//' "$case_dir/config.hex" | head -n 1)
printf '// %s with N = %d\n%09x\n' "$case_dir" "$other_code" \
  $(( (16#$word & ~(0x1fff << 1)) | (other_code << 1) )) > "$other/config.hex"
rm -f "$other/chips.hex"
if ! "$build/ceq_model" -s -o "$other" "$other" > "$other/model.log" 2>&1; then
  echo "the model failed with N = $other_code, see $other/model.log"
  echo "STOP START FAIL"
  exit 1
fi
other_chips=$(grep -vc '^//' "$other/chips.hex" 2>/dev/null || true)
if [ "${other_chips:-0}" != "$case_chips" ]; then
  echo "the model gave ${other_chips:-no} chips with N = $other_code, expected $case_chips, see $other"
  echo "STOP START FAIL"
  exit 1
fi
grep "^config\|^load\|^first weights block" "$other/model.log" || true

passed=0
failed=0
for lanes in ${lanes_list//,/ }; do
  dir=$build/lanes_$lanes
  mkdir -p "$dir"

  # Build with the lane count set from the command line
  echo "building stop_start_tb from $rtl_dir with LANES = $lanes"
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --top stop_start_tb --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Mdir "$dir" -o stop_start_tb +define+FUNCTIONAL -GLANES="$lanes" -f "$build/files.f" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    tb/stop_start_tb.sv > "$dir/build.log" 2>&1; then
    grep -m 20 "%Error" "$dir/build.log" || true
    echo "LANES = $lanes: build failed, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  echo "built in $(( $(date +%s) - start )) s"

  # Run, and pass only on a finished run with no error
  start=$(date +%s)
  log=$dir/run.log
  { timeout 900 stdbuf -oL "$dir/stop_start_tb" +verilator+seed+1 "+case_dir=$case_dir" "+other_chips=$other/chips.hex" \
      "+other_code=$other_code" "+period_ns=$period" 2>&1 || true; } \
    | tee "$log" | grep --line-buffered "^\[stopstart\]" | sed -u "s/^/LANES = $lanes: /" || true
  seconds=$(( $(date +%s) - start ))
  if grep -q "^\[stopstart\] done$" "$log" && grep -q "^\[stopstart\] .*, 0 errors$" "$log"; then
    passed=$((passed + 1))
    echo "LANES = $lanes: pass in $seconds s"
  else
    failed=$((failed + 1))
    echo "LANES = $lanes: FAIL in $seconds s, see $log"
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "STOP START PASS"
else
  echo "STOP START FAIL"
  exit 1
fi
