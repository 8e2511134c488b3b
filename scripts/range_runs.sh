#!/usr/bin/env bash
# Runs the testbench with the design and its reference model built at several out-of-order range counts.
#
# Each value gets a copy of rtl/dsr_cfg_pkg.v with OOO_RANGES set to it, so the slices and the model take the same
# value from one file. RANGE_REPLACE="name.v=path ..." swaps further design files (used by the failing case).
# With RANGE_SYNTH=1 the slice is also synthesized at each value and its cell count reported.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${RANGE_OUT:-build/checks/range_runs}
values=${RANGE_VALUES:-2 4 6}
jobs=${RANGE_JOBS:-4}
replace=${RANGE_REPLACE:-}
synth=${RANGE_SYNTH:-0}

for tool in verilator python3 make; do
  command -v "$tool" >/dev/null || { echo "RANGE FAIL missing tool: $tool"; exit 1; }
done

# DESIGN AND BENCH FILES
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dsr_top.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dsr_top.json"))["bench"]["files"]))')
plusargs_file=$(mktemp)
python3 -c 'import json; print("\n".join(json.load(open("designs/dsr_top.json"))["bench"]["plusargs"]))' > "$plusargs_file"
runs=$(wc -l < "$plusargs_file")
[ "$runs" -gt 0 ] || { echo "RANGE FAIL no bench runs in designs/dsr_top.json"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
status=0
summary="$out/summary.txt"
: > "$summary"

for value in $values; do
  dir="$out/ranges_$value"
  mkdir -p "$dir/rtl"

  # package copy: exactly one OOO_RANGES line is rewritten
  sed -E "s/^(  localparam int OOO_RANGES = )[0-9]+;/\1$value;/" rtl/dsr_cfg_pkg.v > "$dir/rtl/dsr_cfg_pkg.v"
  if [ "$(grep -cE "^  localparam int OOO_RANGES = $value;" "$dir/rtl/dsr_cfg_pkg.v")" -ne 1 ]; then
    echo "RANGE FAIL ranges=$value: OOO_RANGES not found once in rtl/dsr_cfg_pkg.v"
    exit 1
  fi

  files=""
  for file in $design_files; do
    name=$(basename "$file")
    path=$file
    [ "$name" = dsr_cfg_pkg.v ] && path="$dir/rtl/dsr_cfg_pkg.v"
    for pair in $replace; do
      [ "${pair%%=*}" = "$name" ] && path=${pair#*=}
    done
    [ -f "$path" ] || { echo "RANGE FAIL ranges=$value: missing $path"; exit 1; }
    files="$files $path"
  done

  # BUILD
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module dsr_tb \
      --Mdir "$dir/obj" -o bench -j "$jobs" -Itb -Irtl rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_64x64.v \
      tb/xcheck/clock_gate_model.v $files $bench_files > "$dir/build.log" 2>&1; then
    echo "RANGE FAIL ranges=$value: bench build failed (see $dir/build.log)"
    tail -20 "$dir/build.log"
    exit 1
  fi

  # RUNS
  while read -r args; do
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$dir/run.$name.log"
    # shellcheck disable=SC2086
    if timeout 300 "$dir/obj/bench" +verilator+seed+1 $args +period_ns=1.111 > "$log" 2>&1; then
      code=0
    else
      code=$?
    fi
    configured=$(grep -oE '^BENCH config OOO_RANGES [0-9]+' "$log" | awk '{print $4}' || true)
    last=$(grep -v '^- ' "$log" | tail -1)   # Verilator's own report lines start with "- "
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ "$configured" = "$value" ]; then
      echo "ranges=$value $name PASS" | tee -a "$summary"
    else
      echo "ranges=$value $name FAIL (exit $code, model ranges '${configured}', last line: $last)" | tee -a "$summary"
      grep -m 5 "BENCH FAIL\|Error\|error" "$log" || true
      status=1
    fi
  done < "$plusargs_file"

  # SLICE SIZE
  if [ "$synth" = 1 ]; then
    synth_files=$(ls rtl/*.v | sort | sed "s|^rtl/dsr_cfg_pkg.v$|$dir/rtl/dsr_cfg_pkg.v|" | tr '\n' ' ')
    if DESIGN=dsr_slice OUT_DIR="$dir/synth" RTL_FILES="$synth_files" yosys -c flow/synth.tcl > "$dir/synth.log" 2>&1 \
        && [ -f "$dir/synth/reports/synth_cells.txt" ]; then
      cells=$(awk '$1 == "total" {print $2}' "$dir/synth/reports/synth_cells.txt")
      flops=$(awk '$1 == "flops" {print $2}' "$dir/synth/reports/synth_cells.txt")
      [ -n "$cells" ] && [ -n "$flops" ] || { echo "RANGE FAIL ranges=$value: no cell count in synth_cells.txt"; status=1; }
      echo "ranges=$value slice synthesis: $cells cells, $flops flops" | tee -a "$summary"
    else
      echo "RANGE FAIL ranges=$value: slice synthesis failed (see $dir/synth.log)" | tee -a "$summary"
      status=1
    fi
  fi
done
rm -f "$plusargs_file"

if [ "$status" -eq 0 ]; then
  echo "RANGE PASS $(grep -c PASS "$summary") runs at OOO_RANGES $values"
else
  echo "RANGE FAIL $(grep -c FAIL "$summary") of $(grep -c 'PASS\|FAIL' "$summary") runs failed"
fi
exit "$status"
