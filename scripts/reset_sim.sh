#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_sim.sh
# Four-state reset simulation of the RTL or a netlist
# ------------------------------------------------------------------
#
# Usage: scripts/reset_sim.sh rtl FOLDER [ROOT]
#        scripts/reset_sim.sh netlist FOLDER NETLIST
# The RTL form reads the files of design.json below ROOT (default: the
# repository). Each form runs with cp_ready low and with cp_ready toggling
# from power-up. SIM_RUN overrides the simulator's command line.

set -uo pipefail

usage() {
  echo "usage: $0 rtl FOLDER [ROOT] | netlist FOLDER NETLIST" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -ge 2 ] || usage
kind=$1
folder=$2
threads=${SIM_THREADS:-4}
started=$(date +%s)

fail() {
  echo "reset-sim: FAIL  $kind  $*"
  exit 1
}

mkdir -p "$folder"
rm -f "$folder"/design.f "$folder"/reset_*.log

# ------------------------------------------------------------------
# Design files
# ------------------------------------------------------------------

case "$kind" in
  rtl)
    [ $# -le 3 ] || usage
    design_root=${3:-$root}
    [ -f "$root/design.json" ] || fail "no design.json"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "$root/design.json" | sed "s|^|$design_root/|" > "$folder/design.f" || fail "design.json not read"
    label=$design_root
    ;;
  netlist)
    [ $# -eq 3 ] || usage
    echo "$3" > "$folder/design.f"
    label=$3
    ;;
  *)
    usage
    ;;
esac
while read -r file; do
  [ -f "$file" ] || fail "no design file $file"
done < "$folder/design.f"
ls "$root"/model/macros/*.sv >> "$folder/design.f"

sim_run=${SIM_RUN:-$(make -s --no-print-directory -C "$root" -f tools/tools.mk \
  --eval 'sim-run: ; @echo $(SIM_RUN)' sim-run)}
[ -n "$sim_run" ] || fail "no simulator command"

# The RTL takes the kit's clock gate models as well.
"$root/tb/gate/cell_models.sh" "$folder/cells" || fail "cell models"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

echo "reset-sim: $kind $label"
failed=0
for ready in low toggle; do
  log=$folder/reset_$ready.log
  # shellcheck disable=SC2086
  timeout "${SIM_TIMEOUT:-900}" $sim_run --gate tb_reset_x "$threads" \
    "$root/tb/gate/tb_reset_x.sv" -f "$folder/design.f" -f "$folder/cells/cells.f" \
    "+ready=$ready" "+reset_cycles=${RESET_CYCLES:-16}" "+quiet_cycles=${QUIET_CYCLES:-300}" \
    > "$log" 2>&1
  status=$?
  grep -E '^(reset from|PASS|FAIL|RESET X)' "$log" | sed 's/^/  /'
  if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$log"; then
    if ! grep -q '^RESET X' "$log"; then
      tail -n 20 "$log" | sed 's/^/  /'
    fi
    echo "  run with cp_ready $ready failed (exit $status), see $log"
    failed=$((failed + 1))
  fi
done

seconds=$(($(date +%s) - started))
[ $failed -eq 0 ] || fail "$failed of 2 runs in ${seconds} s"
echo "reset-sim: PASS  $kind  2 runs in ${seconds} s"
