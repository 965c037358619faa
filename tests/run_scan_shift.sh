#!/usr/bin/env bash
# Scan shift through every chain of the placed netlist

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=build/maringa_ceq/placed/maringa_ceq.v
report=build/maringa_ceq/layout/reports/ihp-sg13g2/maringa_ceq/base/scan_chains.rpt
work=build/bench/scan_shift
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--report FILE] [--work DIR]"; exit 2 ;;
  esac
done
mkdir -p "$work"

# Refuse to run without the stitched netlist and its chain report
for file in "$netlist" "$report"; do
  if [ ! -f "$file" ]; then
    echo "missing $file (run make place first)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Trace the chains in the netlist and compare them with the stitch report
echo "tracing the scan chains of $netlist"
python3 tests/scan_chains.py --netlist "$netlist" --report "$report" --table "$work/chains.tsv"
trace_status=$?
if [ ! -s "$work/chains.tsv" ]; then
  echo "the chain trace wrote no table"
  echo "0 passed, 1 failed"
  exit 1
fi
lengths=()
while read -r chain reported traced; do
  lengths+=("+length$chain=$reported")
done < "$work/chains.tsv"

# Shift a pattern through every chain at the reported lengths
echo "simulating shift mode with ${#lengths[@]} chains"
tools/scan_shift_sim.sh "$netlist" "$work" tb/scan_shift_tb.sv "${lengths[@]}" 2>&1 \
  | tee "$work/run.log" | grep --line-buffered '^\[scan_shift\]'

# Count a chain as passed when both the trace and the simulation pass
passed=0
failed=0
while read -r chain reported traced; do
  if [ "$traced" = "$reported" ] && grep -q "^\[scan_shift\] chain $chain: PASS" "$work/run.log"; then
    passed=$((passed + 1))
  else
    echo "chain $chain failed: reported $reported, traced $traced"
    failed=$((failed + 1))
  fi
done < "$work/chains.tsv"
if [ "$(wc -l < "$work/chains.tsv")" -ne 9 ]; then
  echo "expected 9 chains, found $(wc -l < "$work/chains.tsv")"
  failed=$((failed + 1))
fi
if [ "$trace_status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "the trace found scan flops on no chain"
  failed=$((failed + 1))
fi
if [ "$(grep -E '^BENCH (PASS|FAIL)$' "$work/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "the bench did not pass, see $work/run.log"
  [ "$failed" -eq 0 ] && failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
