#!/usr/bin/env bash
# Proof of the solver's tap-read tags

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl_dir=rtl
work=build/proof/solver_request

# Take --rtl DIR to prove another copy of the RTL
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR]"; exit 2 ;;
  esac
done
if [ "$rtl_dir" != rtl ]; then
  work=build/proof/solver_request_$(basename "$(dirname "$(realpath "$rtl_dir")")")
fi
mkdir -p "$work"

if ! command -v sby > /dev/null; then
  echo "sby is not on the path"
  echo "SOLVER PROOF FAIL"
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

# Keep the request and its tag stages, and let every other register and kit cell take any value in any cycle,
# so that the proof holds whatever the sequencing, the datapath and the storage do
cat > "$work/solver_request.sby" <<EOF
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 8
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
select -set request w:sd_req w:sd_we w:sd_addr w:req_mode w:req_part w:tap_valid w:tap_kind w:tap_part
select -set kept @request %ci1
cutpoint t:\$*ff* t:\$*latch* t:\$mem* %u %u @kept %d
cutpoint -blackbox
expose w:req_mode w:req_part w:tap_valid w:tap_kind w:tap_part
read_verilog -formal -sv solver_request_check.sv
hierarchy -top solver_request_check
prep -top solver_request_check

[files]
$root/tb/solver_request_check.sv
$root/tb/solver_proof_cells.sv
EOF

# Prove the tags by induction, then reach each kind of tag, so that no check passes for want of a read
status=0
for task in prove cover; do
  echo "running the $task task on $rtl_dir"
  start=$(date +%s)
  sby -f "$work/solver_request.sby" "$task" > "$work/$task.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  grep -E "summary: (successful|failed|engine_0)|Assert failed|Unreached cover|DONE" "$work/$task.log" | sed 's/^SBY *[0-9:]* *//' || true
  if [ "$(cat "$work/solver_request_$task/status" 2> /dev/null | cut -d' ' -f1)" = PASS ] \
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
  echo "SOLVER PROOF PASS"
else
  echo "SOLVER PROOF FAIL"
  exit 1
fi
