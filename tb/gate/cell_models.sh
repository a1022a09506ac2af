#!/usr/bin/env bash
# ------------------------------------------------------------------
# cell_models.sh
# Kit cell models for all three Vt flavours
# ------------------------------------------------------------------
#
# Usage: tb/gate/cell_models.sh FOLDER
# Writes FOLDER/cells.f, which reads every model as a library.

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER" >&2
  exit 2
fi
folder=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

sources=("$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "cell_models: no kit models in $models" >&2
    exit 1
  fi
done

mkdir -p "$folder"
rm -f "$folder"/*.v "$folder"/cells.f

# The kit has RVT models only. The LVT and SLVT cells have the same
# function, so their models are the RVT ones under the other names.
for file in "${sources[@]}"; do
  name=$(basename "$file" .v)
  for vt in R L SL; do
    sed -E "s/^(module [A-Za-z0-9_]+_75t_)R([ (;])/\1${vt}\2/" "$file" > "$folder/$name.$vt.v"
    echo "-v $(cd "$folder" && pwd)/$name.$vt.v" >> "$folder/cells.f"
  done
done
