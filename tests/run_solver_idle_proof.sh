#!/usr/bin/env bash
# Proof of the solver's pipeline idle flag

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl_dir=rtl
work=build/proof/solver_idle

# Take --rtl DIR to prove another copy of the RTL
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR]"; exit 2 ;;
  esac
done
if [ "$rtl_dir" != rtl ]; then
  work=build/proof/solver_idle_$(basename "$(dirname "$(realpath "$rtl_dir")")")
fi
rm -rf "$work"
mkdir -p "$work"

if ! command -v sby > /dev/null; then
  echo "sby is not on the path"
  echo "SOLVER IDLE PROOF FAIL"
  exit 1
fi

# List the RTL in its dependency order
rtl_path=$(realpath "$rtl_dir")
files=""
while read -r line; do
  case $line in
    ''|'#'*|'//'*) ;;
    *) files="$files $rtl_path/${line#rtl/}" ;;
  esac
done < "$rtl_dir/files.f"

# Keep the operation tags with the state and step, and let every other register and kit cell take any
# value in any cycle, so that the proof holds whatever the estimate, the taps and the gain terms do.
# Induction closes at depth 6 on the RTL, and depth 10 leaves a margin.
cat > "$work/solver_idle.sby" <<EOF
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 10
cover: mode cover
cover: depth 12

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions $files solver_proof_cells.sv --top ceq_solver
hierarchy -top ceq_solver
proc
flatten
opt_clean
select -set kept w:kind w:state w:step %u %u %ci1
tee -q -o kept.txt select -list @kept
select -assert-count 10 @kept t:* %i
cutpoint t:\$*ff* t:\$*latch* t:\$mem* %u %u @kept %d
cutpoint -blackbox
expose w:kind w:state w:step w:pipe_idle
read_verilog -formal -sv solver_idle_check.sv
hierarchy -top solver_idle_check
prep -top solver_idle_check

[files]
$root/tb/solver_idle_check.sv
$root/tb/solver_proof_cells.sv
EOF

# Prove the idle flag by induction, then reach a raw read at stages 3 and 4, so that no check passes for want of one
status=0
for task in prove cover; do
  echo "running the $task task on $rtl_dir"
  start=$(date +%s)
  sby -f "$work/solver_idle.sby" "$task" > "$work/$task.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  if [ -f "$work/solver_idle_$task/src/kept.txt" ]; then
    echo "kept registers: $(sed -n 's|^ceq_solver/\$driver\$||p' "$work/solver_idle_$task/src/kept.txt" | sort | tr '\n' ' ')"
  fi
  grep -E "summary: (successful|failed|engine_0)|Assert failed|Reached cover|Unreached cover|DONE" "$work/$task.log" | sed 's/^SBY *[0-9:]* *//' || true
  if [ "$(cat "$work/solver_idle_$task/status" 2> /dev/null | cut -d' ' -f1)" = PASS ] \
    && grep -q "DONE (PASS, rc=0)" "$work/$task.log"; then
    echo "$task: pass in $seconds s"
  else
    echo "$task: FAIL in $seconds s, see $work/$task.log"
    status=1
  fi
done

if [ "$status" -eq 0 ] && ! grep -q "successful proof by k-induction" "$work/prove.log"; then
  echo "prove: passed without an induction proof"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "SOLVER IDLE PROOF PASS"
else
  echo "SOLVER IDLE PROOF FAIL"
  exit 1
fi
