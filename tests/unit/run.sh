#!/usr/bin/env bash
# Build and run the unit harnesses with Verilator; any failure stops the run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
threads=${THREADS:-4}
cd "$root"
mkdir -p "$build"

# Sources before "--", run-time arguments after it
run_harness() {
  local top=$1
  shift
  local sources=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sources+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift
  rm -rf "$build/$top"
  verilator --binary --timing -Wno-fatal -j "$threads" \
    --Mdir "$build/$top" --top-module "$top" "${sources[@]}" > "$build/$top.build.log" 2>&1 \
    || { cat "$build/$top.build.log"; echo "FAIL $top: build"; exit 1; }
  "$build/$top/V$top" "$@" | tee "$build/$top.log"
}

run_harness tfu_srgb_unit_tb \
  rtl/tfu_srgb_rom.sv rtl/tfu_half_from_fixed.sv rtl/tfu_srgb.sv tests/unit/tfu_srgb_unit_tb.sv

python3 tests/unit/unit_cases.py "$build/channels.hex"

lane_files=(
  rtl/tfu_pkg.sv rtl/tfu_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv
  rtl/tfu_srgb_rom.sv rtl/tfu_half_from_fixed.sv rtl/tfu_fp32_to_half.sv rtl/tfu_to_half.sv
  rtl/tfu_unpack.sv rtl/tfu_srgb.sv rtl/tfu_swizzle.sv rtl/tfu_lane.sv
)

run_harness tfu_lane_unit_tb "${lane_files[@]}" tests/unit/tfu_lane_unit_tb.sv -- +sweep="$build/channels.hex"

echo "unit harnesses passed"
