#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh
# Build the testbench and run every bench run
# ------------------------------------------------------------------

set -euo pipefail

usage() {
  cat <<'EOF'
usage: tb/run.sh [--verilator] [RUN ...]

Builds tb_barinas_mre and runs each bench run (all of them when no RUN is
given), in the four-state simulator or, with --verilator, in Verilator, in
which the sign-off command runs the bench. A RUN is a test
name such as "reset" or a plusargs entry such as "+test=random +seed=2".
DESIGN_FILES overrides the design's file list, for example to run a netlist.
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=sim
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --sim)       simulator=sim ;;
    --verilator) simulator=verilator ;;
    -h|--help) usage; exit 0 ;;
    +*)        selected+=("$1") ;;
    *)         selected+=("+test=$1") ;;
  esac
  shift
done

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

runs=(
  "+test=workload"
  "+test=untunneled"
  "+test=latency"
  "+test=sweep"
  "+test=alternate"
  "+test=order"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=backlog"
  "+test=config"
  "+test=reset"
  "+test=stall"
)
if [ ${#selected[@]} -gt 0 ]; then
  runs=("${selected[@]}")
fi
period_ns=0.909

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

if [ -n "${DESIGN_FILES:-}" ]; then
  design_files=($DESIGN_FILES)
elif [ -f design.json ]; then
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  design_files+=(model/macros/*.sv)
else
  # packages first, as the compilers read files in order
  design_files=($(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$') model/macros/*.sv)
fi
model_files=(model/mre_model.sv)

# Kit cells that the RTL instantiates (clock gates) take the kit's models,
# read as a library so that only the cells used are compiled
cell_models=()
for file in "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v; do
  [ -f "$file" ] && cell_models+=(-v "$file")
done
bench_files=(tb/mre_bench_pkg.sv tb/mre_port_checks.sv tb/tb_barinas_mre.sv)

build=${BUILD_DIR:-build/tb/$simulator}
mkdir -p "$build/logs"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

if [ "$simulator" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${BENCH_JOBS:-8}" \
    --timescale 1ns/1ps --top-module tb_barinas_mre \
    -Mdir "$build/obj" -o tb_barinas_mre \
    "${model_files[@]}" "${design_files[@]}" "${cell_models[@]}" "${bench_files[@]}" \
    > "$build/logs/build.log" 2>&1 || {
      tail -n 40 "$build/logs/build.log"
      echo "build failed, see $build/logs/build.log"
      exit 1
    }
  command=("$build/obj/tb_barinas_mre")
else
  printf '%s\n' "${model_files[@]}" "${design_files[@]}" "${cell_models[@]}" "${bench_files[@]}" \
    > "$build/files.f"
  # The simulator's command line is kept with the other tool settings
  sim_run=$(make -s --no-print-directory -f tools/tools.mk --eval 'sim-run: ; @echo $(SIM_RUN)' sim-run)
  command=($sim_run tb_barinas_mre 1 -f "$build/files.f")
fi

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

failed=0
passed=0
started=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  begin=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "${command[@]}" $run "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  # Verilator closes with its own report lines, each starting with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %s %6.2f s  %s\n' "$name" "$result" "$seconds" \
    "$(grep '^FIGURE' "$log" | grep -v ' cycles ' | cut -d' ' -f2- | tr '\n' ' ')"
  if [ $result = FAIL ]; then
    grep -m 5 -E 'BENCH FAIL|Error|ERROR|Assertion' "$log" | sed 's/^/    /' || true
  fi
done
total=$(echo "$(date +%s.%N) - $started" | bc)
printf 'total %.2f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
