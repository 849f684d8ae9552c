#!/usr/bin/env bash
# Build and run the unit harnesses with Verilator; any failure stops the run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
threads=${THREADS:-4}
cd "$root"
mkdir -p "$build"

# run_harness NAME TOP SOURCES... [-- ARGUMENTS...]
run_harness() {
  local name=$1
  local top=$2
  shift 2
  local sources=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sources+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift
  rm -rf "${build:?}/$name"
  verilator --binary --timing -Wno-fatal -j "$threads" \
    --Mdir "$build/$name" --top-module "$top" "${sources[@]}" > "$build/$name.build.log" 2>&1 \
    || { cat "$build/$name.build.log"; echo "FAIL $name: build"; exit 1; }
  "$build/$name/V$top" "$@" | tee "$build/$name.log"
}

run_harness srgb tfu_srgb_unit_tb \
  rtl/tfu_srgb_rom.sv rtl/tfu_half_from_fixed.sv rtl/tfu_srgb.sv tests/unit/tfu_srgb_unit_tb.sv

python3 tests/unit/unit_cases.py "$build/channels.hex"

lane_files=(
  rtl/tfu_pkg.sv rtl/tfu_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv
  rtl/tfu_srgb_rom.sv rtl/tfu_half_from_fixed.sv rtl/tfu_fp32_to_half.sv rtl/tfu_to_half.sv
  rtl/tfu_unpack.sv rtl/tfu_srgb.sv rtl/tfu_swizzle.sv rtl/tfu_lane.sv
)

run_harness lane tfu_lane_unit_tb "${lane_files[@]}" tests/unit/tfu_lane_unit_tb.sv -- +sweep="$build/channels.hex"

# The tile at the package's lane count, then at the other one from a copy of the package
run_harness tile tfu_tile_unit_tb "${lane_files[@]}" rtl/tfu_out_buffer.sv rtl/tfu_tile.sv \
  tests/unit/tfu_tile_unit_tb.sv -- +sweep="$build/channels.hex"

lanes=$(sed -n 's/.*localparam int LANES_PER_TILE = \([12]\);.*/\1/p' rtl/tfu_pkg.sv)
[ -n "$lanes" ] || { echo "FAIL: LANES_PER_TILE not found in rtl/tfu_pkg.sv"; exit 1; }
mkdir -p "$build/other_lanes"
sed "s/localparam int LANES_PER_TILE = $lanes;/localparam int LANES_PER_TILE = $((3 - lanes));/" \
  rtl/tfu_pkg.sv > "$build/other_lanes/tfu_pkg.sv"
other_files=("$build/other_lanes/tfu_pkg.sv" "${lane_files[@]:1}")
run_harness tile_other_lanes tfu_tile_unit_tb "${other_files[@]}" rtl/tfu_out_buffer.sv rtl/tfu_tile.sv \
  tests/unit/tfu_tile_unit_tb.sv -- +sweep="$build/channels.hex"

echo "unit harnesses passed"
