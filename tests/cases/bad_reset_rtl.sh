#!/usr/bin/env bash
# ------------------------------------------------------------------
# bad_reset_rtl.sh
# RTL copy with one control register left unreset
# ------------------------------------------------------------------
#
# Usage: tests/cases/bad_reset_rtl.sh FOLDER
# Copies rtl/ to FOLDER/rtl and takes the reset off the read slot flag of
# the input stage, so hdr_ready stays unknown after reset.

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
folder=$1

rm -rf "$folder/rtl"
mkdir -p "$folder"
cp -r "$root/rtl" "$folder/rtl"

target=$folder/rtl/input_stage.sv
sed -i '/^ *read_slot_q *<= *1'\''b0;/d' "$target"

# A copy that still resets the flag would pass for the wrong reason.
if cmp -s "$root/rtl/input_stage.sv" "$target"; then
  echo "bad_reset_rtl: read_slot_q reset not found in rtl/input_stage.sv" >&2
  exit 1
fi
echo "bad_reset_rtl: reset of read_slot_q removed in $target"
diff "$root/rtl/input_stage.sv" "$target" || true
