#!/usr/bin/env bash
# Simulation for the project's own checks, in four states from an unknown start
#
#   tools/simulate.sh rtl|gates TOP [FILES] [-DNAME] [+PLUSARG]
#
# "gates" runs a netlist with the kit's cell models and no specify blocks,
# so without cell delays or timing checks. Exits nonzero when the run stops
# on $error or an assertion, or does not build.
set -euo pipefail

mode=$1
top=$2
shift 2

threads=${THREADS:-4}
options=(--top "$top" --threads "$threads" --build-threads "$threads" --error-exit 1)
case $mode in
  rtl) ;;
  gates) options+=(-nospecify) ;;
  *) echo "simulate.sh: mode rtl or gates, not $mode" >&2; exit 2 ;;
esac

exec poppy sim "${options[@]}" "$@"
