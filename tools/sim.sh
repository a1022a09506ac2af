#!/usr/bin/env bash
# ------------------------------------------------------------------
# sim.sh
# Four-state simulator call with the project's options
# ------------------------------------------------------------------
#
# Usage: tools/sim.sh [--gate] TOP THREADS ARG...
# ARG are source files, -f file lists and plusargs. --gate runs a netlist
# with the kit's cell models and leaves out their specify blocks.

set -euo pipefail

gate=()
if [ "${1:-}" = "--gate" ]; then
  gate=(+nospecify)
  shift
fi
if [ $# -lt 2 ]; then
  echo "usage: $0 [--gate] TOP THREADS ARG..." >&2
  exit 2
fi
top=$1
threads=$2
shift 2

exec poppy sim "${gate[@]}" --top "$top" --timescale 1ns/1ps --threads "$threads" "$@"
