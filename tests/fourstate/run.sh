#!/usr/bin/env bash
# Reset from an unknown start in the simulator, with tex_ready low and high
#
#   tests/fourstate/run.sh tile|top rtl|netlist [--tiles rtl|netlist]
#                          [--replace FILE] [--out DIR]
#
# --replace puts FILE in place of the RTL file of the same name.
set -euo pipefail

level=$1
view=$2
shift 2
build=${BUILD:-build}
tiles=rtl
replace=""
out=""
while [ $# -gt 0 ]; do
  case $1 in
    --tiles) tiles=$2; shift 2 ;;
    --replace) replace=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "FAIL unknown argument $1"; exit 1 ;;
  esac
done
name=${level}_$view
[ "$level" = top ] && [ "$view" = netlist ] && name=${name}_tiles_$tiles
out=${out:-$build/checks/fourstate/$name}
simulate=${SIMULATE_CHECK:-tools/simulate.sh}
cells=$build/checks/cells/asap7_cells.v
report=$out/report.txt
mkdir -p "$out"
rm -f "$report" "$out"/sim_*.log

finish() {
  echo "$1" >> "$report"
  cat "$report"
  [ "${1%% *}" = PASS ]
  exit $?
}

# RTL in design order, the tile's share without the top's own units
top_only=(tfu_request tfu_desc_table tfu_pass_sched tfu_fill tfu_stage_ram tfu_xbar_slice tfu_hold tfu)
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
tile_rtl=()
for file in "${rtl_files[@]}"; do
  module=$(basename "$file" .sv)
  [[ " ${top_only[*]} " == *" $module "* ]] || tile_rtl+=("$file")
done
if [ -n "$replace" ]; then
  for list in rtl_files tile_rtl; do
    declare -n files=$list
    for index in "${!files[@]}"; do
      [ "$(basename "${files[$index]}")" = "$(basename "$replace")" ] && files[$index]=$replace
    done
    unset -n files
  done
fi

case $level/$view in
  tile/rtl) sources=("${tile_rtl[@]}") ;;
  tile/netlist) sources=("$build/tfu_tile/1_synth.v") ;;
  top/rtl) sources=(tb/models/fakeregfile_128x64.sv "${rtl_files[@]}") ;;
  top/netlist)
    case $tiles in
      rtl) sources=(tb/models/fakeregfile_128x64.sv "${tile_rtl[@]}") ;;
      netlist) sources=(tb/models/fakeregfile_128x64.sv "$build/tfu_tile/1_synth.v") ;;
      *) finish "FAIL tiles rtl or netlist, not $tiles" ;;
    esac
    sources+=("$build/tfu/1_synth.v") ;;
  *) finish "FAIL level tile or top and view rtl or netlist, not $level $view" ;;
esac

{
  echo "reset from an unknown start: $level, $view"
  printf '  %s\n' "${sources[@]}"
  echo
} > "$report"
for file in "${sources[@]}"; do
  [ -f "$file" ] || finish "FAIL no source $file"
done

python3 tests/scan/cell_models.py "$cells" > "$out/cells.log" 2>&1 \
  || finish "FAIL cell models: $(tail -1 "$out/cells.log")"

mode=rtl
[ "$view" = netlist ] && mode=gates
defines=()
[ "$level" = top ] && defines=(-DLEVEL_TOP)
failed=0
for ready in 0 1; do
  log=$out/sim_tex_ready_$ready.log
  result=PASS
  timeout 1800 "$simulate" $mode reset_tb "${defines[@]}" "$cells" "${sources[@]}" \
    tests/fourstate/reset_tb.sv +tex_ready=$ready > "$log" 2>&1 || result=FAIL
  grep -q '^PASS reset' "$log" || result=FAIL
  echo "tex_ready $ready: $result" >> "$report"
  grep '^ERROR' "$log" | head -8 | sed 's/^/  /' >> "$report" || true
  if [ $result = FAIL ]; then
    failed=1
    grep -q '^ERROR\|^FAIL' "$log" || tail -10 "$log" | sed 's/^/  /' >> "$report"
  fi
done

[ $failed = 0 ] || finish "FAIL reset from unknown on the $level $view"
finish "PASS reset from unknown on the $level $view, tex_ready low and high"
