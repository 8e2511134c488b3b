#!/usr/bin/env bash
set -u

SLICE_OUT=${SLICE_OUT:-build/signoff/dsr_slice}
TOP_OUT=${TOP_OUT:-build/signoff/dsr_top}
FLAT_OUT=${FLAT_OUT:-build/flat_sta}
THREADS=${THREADS:-4}
FLAT_TIMEOUT=${FLAT_TIMEOUT:-1800}
FLAT_DEV=${FLAT_DEV:-0}
SESSIONS=${SESSIONS:-"func:SS func:FF shift:SS shift:FF"}
export SLICE_OUT TOP_OUT FLAT_DEV

fail() {
  echo "flat_sta: $*"
  exit 1
}

# INPUTS
[ -f scripts/flat_sta.tcl ] && [ -f flow/platform.tcl ] || fail "run from the project's root"
for tool in sta timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ "$THREADS" -ge 1 ] && [ "$THREADS" -le 4 ] 2> /dev/null || fail "THREADS must be 1 to 4, not $THREADS"
for netlist in "$SLICE_OUT/layout/final.v" "$TOP_OUT/layout/final.v"; do
  [ -f "$netlist" ] || fail "missing netlist $netlist"
done
if [ "$FLAT_DEV" != 1 ]; then
  for session in $SESSIONS; do
    for out in "$SLICE_OUT" "$TOP_OUT"; do
      [ -f "$out/parasitics/${session#*:}.spef" ] || fail "missing parasitics $out/parasitics/${session#*:}.spef"
    done
  done
fi
mkdir -p "$FLAT_OUT"
summary=$FLAT_OUT/summary.txt
: > "$summary"
status=0

# SESSIONS
for session in $SESSIONS; do
  mode=${session%:*}
  corner=${session#*:}
  dir=$FLAT_OUT/${mode}_$corner
  log=$dir.log
  rm -rf "$dir"
  start=$(date +%s)
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SESSION_DIR=$dir \
    timeout "$FLAT_TIMEOUT" sta -no_init -no_splash -threads "$THREADS" -exit scripts/flat_sta.tcl > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  problem=""
  if [ $code -eq 124 ]; then
    problem="timed out after $FLAT_TIMEOUT s"
  elif [ $code -ne 0 ]; then
    problem="sta exited $code: $(grep -m1 -E '^(FLAT FAIL|Error)' "$log" || tail -1 "$log")"
    missing=$(grep -m1 -E '^Warning [0-9]+: .* not found' "$log")
    [ -n "$missing" ] && problem="$problem, after $missing"
  elif ! grep -qx "done complete\|done development" "$dir/result.txt" 2> /dev/null; then
    problem="sta stopped before the end of scripts/flat_sta.tcl"
  elif [ "$FLAT_DEV" != 1 ] && grep -q -E '^Warning [0-9]+: .*(\.spef|\.v) line' "$log"; then
    problem="netlist or parasitics warnings: $(grep -m1 -E '^Warning [0-9]+: .*(\.spef|\.v) line' "$log")"
  fi
  if [ -n "$problem" ]; then
    echo "$mode $corner ERROR $problem ($seconds s)" | tee -a "$summary"
    status=1
    continue
  fi

  # Every line of the result must be one of these, or the session counts as unread.
  line=$(awk -v mode="$mode" -v corner="$corner" '
    $1 == "session" && NF == 4 { next }
    $1 == "cells" && NF == 2 { next }
    $1 == "parasitics" && ($2 == "read" || $2 == "missing") { next }
    $1 == "annotation" && NF == 5 { next }
    $1 == "reference" && NF == 3 { references++; next }
    $1 == "derate" && NF == 4 { derates++; next }
    $1 == "crossing" && NF == 5 { crossings++; if (crossings == 1) worst_crossing = $3; next }
    $1 == "clock" && NF == 8 { clocks++; next }
    $1 == "skew" && NF == 6 { skews++; next }
    $1 == "done" && NF == 2 { next }
    $1 == "slack" && NF == 6 && $3 == "wns" && $5 == "tns" { check = $2; wns = $4; tns = $6; next }
    { bad = bad ? bad : $0 }
    END {
      if (bad) { print "unparsed result line: " bad; exit }
      if (check == "") { print "no slack line"; exit }
      if (references != 3) { print "the SDC chose " references + 0 " of 3 reference registers" ; exit }
      if (derates != 2) { print "fakeregfile derates missing"; exit }
      if (!crossings) { print "no path crosses a slice boundary"; exit }
      if (clocks != 32 || skews != 16) { print "port register arrivals missing for some slices"; exit }
      verdict = (wns + 0 < 0 || tns + 0 < 0) ? "FAIL" : "PASS"
      printf "%s %s %s WNS %s ps TNS %s ps, worst crossing %s ps, %s\n", mode, corner, check, wns, tns,
        crossings ? worst_crossing : "none", verdict
    }' "$dir/result.txt")
  case $line in
    *" PASS") ;;
    *" FAIL") status=1 ;;
    *) line="$mode $corner ERROR $line"; status=1 ;;
  esac
  if [ "$FLAT_DEV" = 1 ]; then
    line="$line (development inputs, not a result)"
  fi
  echo "$line ($seconds s)" | tee -a "$summary"
done

if [ "$FLAT_DEV" = 1 ]; then
  echo "flat_sta: FLAT_DEV=1 allows missing or incomplete parasitics, so this run never passes"
  exit 3
fi
exit $status
