#!/usr/bin/env bash
# Build and run the unit harnesses with Verilator; any failure stops the run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
threads=${THREADS:-4}
cd "$root"
mkdir -p "$build"

run_harness() {
  local top=$1
  shift
  rm -rf "$build/$top"
  verilator --binary --timing -Wno-fatal -j "$threads" -Irtl \
    --Mdir "$build/$top" --top-module "$top" "$@" > "$build/$top.build.log" 2>&1 \
    || { cat "$build/$top.build.log"; echo "FAIL $top: build"; exit 1; }
  "$build/$top/V$top" | tee "$build/$top.log"
}

run_harness tfu_srgb_unit_tb \
  rtl/tfu_srgb_rom.sv rtl/tfu_half_from_fixed.sv rtl/tfu_srgb.sv tests/unit/tfu_srgb_unit_tb.sv

echo "unit harnesses passed"
