#!/usr/bin/env bash
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cases="$root/tests/cases/scan_shift_sim"
out="${SCAN_SIM_OUT:-$root/build/checks/scan_shift_sim_cases}"
passed=0
failed=0

# $1 case name, $2 expected exit status, $3 text the output must contain, then the arguments
expect() {
  local name=$1 status=$2 text=$3
  shift 3
  local log="$out/$name.log"
  mkdir -p "$out"
  SCAN_SIM_OUT="$out/$name" "$root/scripts/scan_shift_sim.sh" "$@" > "$log" 2>&1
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

expect good 0 "SCAN SHIFT PASS: scan_pair, 2 chains of 5 to 5 flops" "$cases/scan_pair.v"
expect cut 1 "chain 0: broken after 2 flops" "$cases/scan_pair_cut.v"
expect orphan 1 "1 scan flops on no chain: b2" "$cases/scan_pair_orphan.v"
expect scan_enable_low 1 "chain 1: 56 of 56 bits wrong" "$cases/scan_pair_se_low.v"
expect missing 1 "SCAN SHIFT FAIL: missing netlist" "$cases/no_such_netlist.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
