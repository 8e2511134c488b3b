#!/usr/bin/env bash
# Runs the continuous-integration checks and prints one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "$out/$name.log"
  else
    failed=$((failed + 1))
    echo "FAILED: $name (see $out/$name.log)"
    tail -40 "$out/$name.log"
  fi
}

# The slice flow runs beside the function checks, since they use different cores.
make THREADS=6 slice-gpl top-synth > "$out/flow.log" 2>&1 &
flow=$!

step slice_function signoff run signoff/dsr_slice.toml --only lock,design,bench,coverage,mutants --out "$out/slice_function" -j 8
step top_function signoff run signoff/dsr_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function" -j 8

echo "== flow"
if wait "$flow"; then
  passed=$((passed + 1))
  tail -5 "$out/flow.log"
else
  failed=$((failed + 1))
  echo "FAILED: flow (see $out/flow.log)"
  tail -40 "$out/flow.log"
fi

step floorplan_check make THREADS=6 floorplan-check
step reset_xcheck scripts/reset_xcheck.py --out "$out/reset_xcheck"
step reset_xcheck_cases scripts/reset_xcheck_cases.sh
step scan_shift_cases scripts/scan_shift_sim_cases.sh
step check_views_case tests/cases/check_views/run.sh
step range_runs env RANGE_OUT="$out/range_runs" scripts/range_runs.sh
step range_runs_case tests/cases/range_runs/run.sh
step slice_early signoff run signoff/dsr_slice.toml --early build/dsr_slice/7_gpl.odb --out "$out/slice_early"
step top_early signoff run signoff/dsr_top.toml --early build/dsr_top/1_synth.v --out "$out/top_early"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
