#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"

if [ $# -eq 0 ]; then
  echo "usage: $0 dsr_slice | dsr_top | NETLIST [BLOCK_NETLIST ...] [options]" >&2
  exit 2
fi

# A level name picks the final netlists from the build folder.
final_netlist() {
  local netlist="${BUILD:-$root/build}/$1/final.v"
  if [ ! -f "$netlist" ]; then
    echo "SCAN SHIFT FAIL: no final netlist $netlist" >&2
    exit 1
  fi
  echo "$netlist"
}

case "$1" in
  dsr_slice)
    shift
    slice=$(final_netlist dsr_slice)
    set -- "$slice" "$@"
    ;;
  dsr_top)
    shift
    top=$(final_netlist dsr_top)
    slice=$(final_netlist dsr_slice)
    set -- "$top" "$slice" "$@"
    ;;
esac

exec python3 "$root/scripts/scan_shift_sim.py" "$@"
