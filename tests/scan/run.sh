#!/usr/bin/env bash
# Scan flush of a level's netlist: chains traced, then shifted in the simulator
#
#   tests/scan/run.sh tile|top [--netlist FILE] [--tile-netlist FILE]
#                    [--table FILE] [--out DIR]
#
# --table takes the chain table from elsewhere, so that a damaged netlist
# can be shifted against what its intact chains should give.
set -euo pipefail

level=$1
shift
build=${BUILD:-build}
tile_netlist=$build/tfu_tile/6_final.v
table=""
case $level in
  tile) netlist=$tile_netlist; top=tfu_tile ;;
  top) netlist=$build/tfu/6_final.v; top=tfu ;;
  *) echo "FAIL level tile or top, not $level"; exit 1 ;;
esac
out=$build/checks/scan/$level
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --table) table=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "FAIL unknown argument $1"; exit 1 ;;
  esac
done
simulate=${SIMULATE_CHECK:-tools/simulate.sh}
cells=$build/checks/cells/asap7_cells.v
report=$out/report.txt
mkdir -p "$out"
rm -f "$report" "$out/chains_pkg.sv" "$out/sim.log"

finish() {
  echo "$1" >> "$report"
  cat "$report"
  [ "${1%% *}" = PASS ]
  exit $?
}

{
  echo "scan flush of $top"
  echo "netlist $netlist"
  [ "$level" = top ] && echo "tile netlist $tile_netlist"
  echo
} > "$report"

for file in "$netlist" "$tile_netlist"; do
  [ -f "$file" ] || finish "FAIL no netlist $file"
done

python3 tests/scan/cell_models.py "$cells" > "$out/cells.log" 2>&1 \
  || finish "FAIL cell models: $(tail -1 "$out/cells.log")"

# Chains
sources=("$cells" tb/models/fakeregfile_128x64.sv)
blocks=()
[ "$level" = top ] && blocks=(--block "$tile_netlist")
traced=PASS
python3 tests/scan/chains.py "$netlist" --top "$top" "${blocks[@]}" \
  --models "$cells" --models tb/models/fakeregfile_128x64.sv \
  --package "$out/chains_pkg.sv" --report "$out/chains.txt" > /dev/null 2>&1 || traced=FAIL
[ -f "$out/chains.txt" ] || finish "FAIL the chain tracer wrote no report"
grep -v '^PASS' "$out/chains.txt" | sed 's/^FAIL$//' >> "$report"
if [ -n "$table" ]; then
  cp "$table" "$out/chains_pkg.sv"
  echo "shifted against the table $table" >> "$report"
elif [ $traced = FAIL ]; then
  finish "FAIL chains broken, so nothing was shifted"
fi

# Shift
defines=()
[ "$level" = top ] && defines=(-DLEVEL_TOP) && sources+=("$tile_netlist")
simulated=PASS
timeout 1800 "$simulate" gates scan_flush_tb "${defines[@]}" "${sources[@]}" "$netlist" \
  "$out/chains_pkg.sv" tests/scan/scan_flush_tb.sv > "$out/sim.log" 2>&1 || simulated=FAIL
{
  echo
  sed -n '/^chain  /,/edges at/p' "$out/sim.log"
} >> "$report"
grep -q '^PASS scan flush' "$out/sim.log" || simulated=FAIL
if [ $simulated = FAIL ]; then
  grep -q '^chain  ' "$out/sim.log" || tail -20 "$out/sim.log" >> "$report"
  finish "FAIL scan flush of $top, see $out/sim.log"
fi
[ $traced = PASS ] || finish "FAIL chains broken"
finish "PASS scan flush of $top: $(grep -c '^scan_out' "$out/chains.txt") chains"
