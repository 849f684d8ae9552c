#!/usr/bin/env bash
# Lint, elaborate and simulate the top level's smoke test; any failure stops the run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/top_smoke
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cd "$root"
rm -rf "$build"
mkdir -p "$build"

rtl=(rtl/tfu_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tfu_pkg.sv$'))
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sram=tb/models/fakeregfile_128x64.sv

# Lint
verilator --lint-only -Wall --timescale-override 1ns/1ps --top-module tfu tests/unit/tfu_top_lint.vlt "${rtl[@]}" "$sram" "$cells" \
  > "$build/lint.log" 2>&1 \
  || { cat "$build/lint.log"; echo "FAIL top smoke: lint"; exit 1; }

# Elaboration, with the clock gate and the SRAM as library cells
yosys -q -l "$build/elaborate.log" -p "
  read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib
  read_slang ${rtl[*]} --top tfu
  hierarchy -check -top tfu
  proc
  check -assert
" > /dev/null 2>&1 \
  || { tail -20 "$build/elaborate.log"; echo "FAIL top smoke: elaboration"; exit 1; }

# Simulation
verilator --binary --timing --timescale-override 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" --Mdir "$build/obj" \
  --top-module tfu_top_smoke_tb "${rtl[@]}" "$sram" "$cells" tests/unit/tfu_top_smoke_tb.sv \
  > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "FAIL top smoke: build"; exit 1; }
"$build/obj/Vtfu_top_smoke_tb" | tee "$build/sim.log"
grep -q '^SMOKE PASS$' "$build/sim.log" || { echo "FAIL top smoke: simulation"; exit 1; }
