#!/usr/bin/env bash
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cases="$root/tests/cases/reset_xcheck"
out="${XCHECK_OUT:-$root/build/checks/reset_xcheck_cases}"
passed=0
failed=0

# $1 case name, $2 expected exit status, $3 text the output must contain, then the arguments
expect() {
  local name=$1 status=$2 text=$3
  shift 3
  local log="$out/$name.log"
  mkdir -p "$out"
  "$root/scripts/reset_xcheck.py" --out "$out/$name" "$@" > "$log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -qF -- "$text" "$log"; then
    passed=$((passed + 1))
    echo "ok: $name"
  else
    failed=$((failed + 1))
    echo "WRONG: $name (exit $actual, expected $status and \"$text\"; log $log)"
    tail -20 "$log"
  fi
}

expect rtl 0 "RESET XCHECK PASS: dsr_top, dsr_slice"
expect egress_count_unreset 1 "x-in-reset: out_valid: X or Z" \
  designs/dsr_top.json --replace "dsr_egress.v=$cases/dsr_egress_count_unreset.v"
expect slice_credit_unreset 1 "idle: in_credit: X or Z in 1 of 799 samples" \
  designs/dsr_slice.json --replace "dsr_slice_in.v=$cases/dsr_slice_in_credit_unreset.v"
expect missing_file 1 "missing input files" \
  designs/dsr_top.json --replace "dsr_egress.v=$cases/no_such_file.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
