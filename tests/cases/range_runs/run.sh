#!/usr/bin/env bash
# A slice that keeps 2 ranges while the model is built for 4 must fail the range runs in the reorder test.
set -euo pipefail
cd "$(dirname "$0")/../../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed -E 's/^  parameter OOO_RANGES = dsr_cfg_pkg::OOO_RANGES$/  parameter OOO_RANGES = 2/' rtl/dsr_slice.v > "$work/dsr_slice.v"
if [ "$(grep -c '^  parameter OOO_RANGES = 2$' "$work/dsr_slice.v")" -ne 1 ]; then
  echo "range_runs case: could not fix the slice's OOO_RANGES"
  exit 1
fi

if RANGE_VALUES=4 RANGE_OUT="$work/out" RANGE_REPLACE="dsr_slice.v=$work/dsr_slice.v" scripts/range_runs.sh \
    > "$work/log" 2>&1; then
  echo "range runs passed with the slice at 2 and the model at 4"
  exit 1
fi
if ! grep -q "^ranges=4 test=reorder,seed=2 FAIL" "$work/out/summary.txt" || grep -q "bench build failed" "$work/log"; then
  echo "range runs failed, but not in the reorder test's checks"
  tail -20 "$work/log"
  exit 1
fi
grep "FAIL" "$work/out/summary.txt" | head -3
echo "range runs failed as expected"
