#!/usr/bin/env bash
# Streams a level's final DEF with the cells' and blocks' layouts into its GDS.
set -euo pipefail
out_dir=$1
design=$2
shift 2
extra_lefs=()
extra_gds=()
for view in "$@"; do
  case $view in
    *.lef) extra_lefs+=("$(realpath "$view")") ;;
    *.gds) extra_gds+=("$(realpath "$view")") ;;
  esac
done

platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
lefs+=("$platform/lef/fakeregfile_128x64.lef" "$platform/lef/fakeregfile_64x64.lef" "${extra_lefs[@]}")
gds+=("${extra_gds[@]}")

# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written
# beside the DEF. The register files have no layout and stay empty cells.
mkdir -p "$out_dir/logs"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$out_dir/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$out_dir" \
  > "$out_dir/logs/gds.log" 2>&1
# KLayout reads a DEF wire whose first or last segment is shorter than its half width
# wrongly unless it keeps the wire as one path, and drops the stub (11 M2 shapes of run s9).
sed -i 's#<lefdef>#<lefdef>\n   <joined-paths>true</joined-paths>#' "$out_dir/klayout.lyt"
grep -q '<joined-paths>true</joined-paths>' "$out_dir/klayout.lyt" || { echo "klayout.lyt: no lefdef section"; exit 1; }
GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name="$design" -rd in_def="$out_dir/final.def" \
  -rd in_files="${gds[*]}" -rd seal_file= -rd out_file="$out_dir/final.gds" \
  -rd tech_file="$out_dir/klayout.lyt" -rd layer_map= -r "$FLOW_HOME/util/def2stream.py" \
  >> "$out_dir/logs/gds.log" 2>&1 || { tail -20 "$out_dir/logs/gds.log"; exit 1; }
grep -q "No orphan cells" "$out_dir/logs/gds.log" || { tail -20 "$out_dir/logs/gds.log"; exit 1; }
if grep -q "Joining path" "$out_dir/logs/gds.log"; then
  grep "Joining path" "$out_dir/logs/gds.log" | head -5
  exit 1
fi
echo "$design gds: $(du -h "$out_dir/final.gds" | cut -f1)"
