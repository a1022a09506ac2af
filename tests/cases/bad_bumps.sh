#!/bin/sh
# ------------------------------------------------------------------
# bad_bumps.sh
# Grid DEFs that the bump map must reject
# ------------------------------------------------------------------
#
# Usage: tests/cases/bad_bumps.sh FLOORPLAN_DEF OUT_DIR
# Each case is the floorplan DEF with one fault, written to OUT_DIR.

set -e
good=$1
out=$2
mkdir -p "$out"

# VDD without its M9 straps
awk '/^ *- /{net=$2} !(net == "VDD" && /^ *NEW M9 [1-9]/)' "$good" > "$out/no_vdd_straps.def"

# Die a row of bumps taller
sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 615600 176360 ) ;/' "$good" > "$out/tall_die.def"

# No VDD strap under the pad at (125, 25)
awk '/^ *- /{net=$2} !(net == "VDD" && /^ *NEW M9 [1-9]/ && $8 > 114000 && $8 < 136000)' \
  "$good" > "$out/vdd_gap.def"

# Each case must differ from the floorplan DEF
for case in no_vdd_straps tall_die vdd_gap; do
  if cmp -s "$good" "$out/$case.def"; then
    echo "bad_bumps.sh: $case.def is the floorplan DEF unchanged" >&2
    exit 1
  fi
done
