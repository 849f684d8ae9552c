#!/usr/bin/env bash
# Top-level testbench at one lane a tile, built from a copy of the package
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/lanes
threads=${THREADS:-4}
run_seconds=${RUN_SECONDS:-120}
mkdir -p "$build"

# Package copy at one lane
sed 's/localparam int LANES_PER_TILE = [0-9]*;/localparam int LANES_PER_TILE = 1;/' \
  rtl/tfu_pkg.sv > "$build/tfu_pkg.sv"
grep -q 'localparam int LANES_PER_TILE = 1;' "$build/tfu_pkg.sv" \
  || { echo "FAIL: LANES_PER_TILE not found in rtl/tfu_pkg.sv"; exit 1; }

# Sources in the order of design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
sources=()
for file in "${rtl[@]}"; do
  if [ "$file" = rtl/tfu_pkg.sv ]; then sources+=("$build/tfu_pkg.sv"); else sources+=("$file"); fi
done
[ "${#sources[@]}" -eq "${#rtl[@]}" ] && [ "${#bench[@]}" -gt 0 ] && [ "${#runs[@]}" -gt 0 ] \
  || { echo "FAIL: design.json lists no sources or runs"; exit 1; }

# Clock gate cell from the kit, else the unit harnesses' model
icg=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -n "${FLOW_HOME:-}" ] && [ -f "$icg" ] || icg=tests/unit/ICGx1_ASAP7_75t_R.sv

# Build
rm -rf "$build/obj"
verilator --binary --timing -Wno-fatal -j "$threads" --timescale 1ns/1ps \
  --Mdir "$build/obj" --top-module tfu_tb -o bench \
  "${sources[@]}" "$icg" "${bench[@]}" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; echo "FAIL: one-lane testbench build"; exit 1; }

# Runs
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  status=0
  # shellcheck disable=SC2086
  timeout "$run_seconds" "$build/obj/bench" $plusargs +period_ns="$period_ns" > "$log" 2>&1 || status=$?
  # The simulator's own report lines start with "- " and follow the bench's last line
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status, log $log)"
    grep -m 5 -e '^ERROR' -e '%Error' "$log" || tail -n 5 "$log"
  fi
  grep '^FIGURE' "$log" || true
done

if [ "$failed" -gt 0 ]; then
  echo "FAIL: $failed of ${#runs[@]} one-lane runs failed"
  exit 1
fi
echo "all ${#runs[@]} one-lane runs passed"
