#!/usr/bin/env bash
# Long testbench runs

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=build/long_cases

# Generate a noise case of 154 blocks, more than a radio frame, with the model's chips
echo "generating the long case in $cases"
make --no-print-directory -C model BUILD="$root/build/model" all > /dev/null
python3 model/gen_case.py --model build/model/ceq_model --out "$cases" --blocks 154 noise9

# Run the overrun across the frame wrap and the start at frame chip 1,000
start=$(date +%s)
status=0
bash tests/run_bench.sh "overrun_wrap +case_dir=$cases/noise9" "frame_late +frame_chip=1000" || status=1
echo "long runs took $(( $(date +%s) - start )) s in all"
exit $status
