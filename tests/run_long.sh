#!/usr/bin/env bash
# Long testbench runs

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=build/long_cases

# Generate noise cases of 154 blocks, more than a radio frame, and 272 blocks, past the 16-bit chip count
echo "generating the long cases in $cases"
make --no-print-directory -C model BUILD="$root/build/model" all > /dev/null
python3 model/gen_case.py --model build/model/ceq_model --out "$cases" --blocks 154 noise9
python3 model/gen_case.py --model build/model/ceq_model --out "$cases/wrap16" --blocks 272 noise9

# Run the overrun across the frame wrap, the start at frame chip 1,000 and an overrun across chip 65,536
start=$(date +%s)
status=0
bash tests/run_bench.sh "overrun_wrap +case_dir=$cases/noise9" "frame_late +frame_chip=1000" \
  "overrun_wrap +case_dir=$cases/wrap16/noise9 +drop_chip=65400 +cross_chip=65536" || status=1
echo "long runs took $(( $(date +%s) - start )) s in all"
exit $status
