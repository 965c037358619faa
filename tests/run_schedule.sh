#!/usr/bin/env bash
# Schedule testbench runs (RTL only)

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-4}
build=build/schedule
simulator=verilator
tests=()
plusargs=()
full=0

# Take --four-state for the four-state simulator, test names, and plusargs that go
# to every run (+write_bound=N or +sweep_bound=N tightens a bound)
for word in "$@"; do
  case "$word" in
    --four-state) simulator=four-state ;;
    +*) plusargs+=("$word") ;;
    *) tests+=("$word") ;;
  esac
done
if [ "${#tests[@]}" -eq 0 ]; then
  tests=(workload sweeps_zero sweeps_twelve first_saturate fullscale overrun reset_stop)
  full=1
fi
start=$(date +%s)

# Case of each test
case_of() {
  case "$1" in
    workload|reset_stop) echo workload ;;
    sweeps_zero) echo sweeps_zero ;;
    sweeps_twelve) echo sweeps_twelve ;;
    first_saturate) echo first_saturate ;;
    fullscale) echo fullscale ;;
    overrun) echo noise9 ;;
    *) echo "unknown test $1" >&2; exit 1 ;;
  esac
}

folder_of() {
  case "$1" in
    sweeps_zero|sweeps_twelve) echo "$build/cases/$1" ;;
    *) echo "tests/cases/$1" ;;
  esac
}

# Build the model, then the cases and the model's estimate dumps
echo "building the model"
make -s -C model BUILD="$root/build/model" > /dev/null
names=()
for test in "${tests[@]}"; do
  names+=("$(case_of "$test")")
done
mapfile -t names < <(printf "%s\n" "${names[@]}" | sort -u)
echo "preparing cases: ${names[*]}"
python3 tests/schedule_cases.py --model build/model/ceq_model --cases tests/cases --out "$build" "${names[@]}"

# Build the testbench once for Verilator
sources=(
  +define+FUNCTIONAL
  -f rtl/files.f
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  tb/schedule_monitor.sv
  tb/schedule_tb.sv
)
mkdir -p "$build/$simulator"
if [ "$simulator" = verilator ]; then
  echo "building schedule_tb in $build/verilator"
  verilator --binary --timing -Wno-fatal -j "$threads" --top schedule_tb --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Mdir "$build/verilator" -o schedule_tb "${sources[@]}" > "$build/verilator/build.log" 2>&1 || {
      grep -m 20 "%Error" "$build/verilator/build.log" || true
      echo "build failed, see $build/verilator/build.log"
      exit 1
    }
fi

# Run the tests side by side, one thread each; the four-state simulator runs them in turn on its own cache
run_one() {
  local test=$1 folder=$2 dump=$3
  local log=$build/$simulator/$test.log
  local begin
  begin=$(date +%s)
  echo "  $test started"
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/verilator/schedule_tb" +verilator+seed+1 "+test=$test" "+case=$folder" "+dump=$dump" $extra > "$log" 2>&1 || true
  else
    # shellcheck disable=SC2086
    tools/simulate.sh --top schedule_tb --seed 1 --timescale 1ns/1ps --threads 1 --cache "$build/four-state/cache" \
      $sources_text "+test=$test" "+case=$folder" "+dump=$dump" $extra > "$log" 2>&1 || true
  fi
  echo "wall $(( $(date +%s) - begin ))" >> "$log"
  echo "  $test ended: $(grep -E "^SCHEDULE (PASS|FAIL)$" "$log" | tail -n 1 || echo "no verdict")"
}
export -f run_one
export build simulator
export extra="${plusargs[*]:-}"
export sources_text="${sources[*]}"
jobs=$threads
if [ "$simulator" = four-state ]; then
  jobs=1
fi
echo "running ${#tests[@]} tests, $jobs at a time"
for test in "${tests[@]}"; do
  name=$(case_of "$test")
  echo "$test $(folder_of "$name") $build/dumps/$name"
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run

# Verdicts, figures and the meetings over all runs
failed=0
declare -A meetings=([meet_dr_dm]=0 [meet_dr_sd]=0 [meet_dm_sd]=0 [meet_dr_et]=0 [meet_dm_et]=0 [meet_sl_dm]=0)
for test in "${tests[@]}"; do
  log="$build/$simulator/$test.log"
  verdict=$(grep -E "^SCHEDULE (PASS|FAIL)$" "$log" | tail -n 1 || true)
  seconds=$(sed -n 's/^wall \([0-9]*\)$/\1/p' "$log" | tail -n 1)
  if [ "$verdict" = "SCHEDULE PASS" ] && ! grep -q "%Error\|Assertion failed\|ERROR:" "$log"; then
    printf "%-16s pass  %4d s\n" "$test" "${seconds:-0}"
  else
    failed=$((failed + 1))
    printf "%-16s FAIL  %4d s  see %s\n" "$test" "${seconds:-0}" "$log"
    grep -m 5 "error:\|%Error\|Assertion" "$log" | sed 's/^/    /' || true
  fi
  grep -h "solve:\|worst last write\|zero chips\|largest lag\|load reads" "$log" | sed 's/^/    /' || true
  for key in "${!meetings[@]}"; do
    value=$(sed -n "s/^FIGURE $key \([0-9]*\)$/\1/p" "$log" | tail -n 1)
    meetings[$key]=$((meetings[$key] + ${value:-0}))
  done
done

# Every kind of meeting that the runs are built to provoke must have come up; a
# despreader write that waits for a load read is counted but not required
echo "decision memory meetings over all runs:"
for key in meet_dr_dm meet_dr_sd meet_dm_sd meet_dr_et meet_dm_et meet_sl_dm; do
  printf "  %-12s %6d\n" "$key" "${meetings[$key]}"
  if [ "$full" -eq 1 ] && [ "$key" != meet_sl_dm ] && [ "${meetings[$key]}" -eq 0 ]; then
    echo "  no $key meeting in any run"
    failed=$((failed + 1))
  fi
done

echo "schedule runs took $(( $(date +%s) - start )) s"
echo "${#tests[@]} tests run, $failed misses"
[ "$failed" -eq 0 ]
