#!/bin/bash
# Proves a netlist (synthesized or placed) equal to the RTL with eqcheck
#
# Usage: tools/equiv.sh TOP NETLIST STAGES WORK SOURCES..
# Environment: EQUIV_BOXES, modules that both sides keep as black boxes and
# that the proof compares at their pins; EQUIV_DROP, output ports left out of
# both sides (the scan outputs, which the RTL ties and a stitched netlist
# drives from its chains); EQUIV_MACRO_LIBS, Liberty files of macros that the
# RTL instantiates as cells, read after the standard cells. scan_en is held
# at 0.
# WORK is emptied first. eqcheck refuses paths through a link and inputs in
# its working folder, so it runs in the real folder with the inputs in in/.
# Only exit 0 passes; 2 (no answer) fails like a difference.
set -euo pipefail

top=$1
netlist=$2
stages=$3
work=$4
shift 4

sources=()
for source in "$@"; do
  sources+=("$(realpath "$source")")
done
libs=$(echo 'source flow/common/libraries.tcl; puts [liberty_files SS {LVT RVT SLVT}]' | tclsh)
libs="$libs ${EQUIV_MACRO_LIBS:-}"
lib_args=()
lib_list=""
for lib in $libs; do
  lib_args+=(--lib "$lib")
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
drop=(${EQUIV_DROP:-})
if [ ${#drop[@]} -gt 0 ]; then
  python3 flow/scripts/drop_ports.py "$netlist" "$top" "$work/in/net.v" "${drop[@]}"
else
  cp "$netlist" "$work/in/net.v"
fi
ref_args=()
for port in "${drop[@]}"; do
  ref_args+=(--remove-port "$port")
done
for box in ${EQUIV_BOXES:-}; do
  ref_args+=(--blackbox "$box")
done
cp -r "$stages" "$work/in/stages"

# Reference: the RTL as word-level cells
TMPDIR=/tmp gatesyn ref --top "$top" "${lib_args[@]}" "${ref_args[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" "${sources[@]}"

boxes=""
if [ -f "$work/in/ref.v.boxes" ]; then
  boxes=", 'in/ref.v.boxes'"
fi

# An x or an undriven net in the RTL lets any value pass there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the RTL holds x values, see $work/in/ref.findings; golden_x: dont_care"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v'$boxes]
  - ['in/net.v'$boxes]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQUIV_WALL_S:-600}
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
  echo "equiv: $top is not proved equal to its RTL (eqcheck exit $status)"
  exit 1
fi
echo "equiv: $top proved equal to its RTL"
