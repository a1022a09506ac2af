#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_sim.sh
# Scan shift simulation of a stitched netlist
# ------------------------------------------------------------------
#
# Usage: scripts/scan_sim.sh NETLIST FOLDER
# SCAN_CHAINS and SCAN_LENGTHS (comma separated) give the chain count and
# the lengths allowed. SIM_RUN overrides the simulator's command line.

set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST FOLDER" >&2
  exit 2
fi
netlist=$1
folder=$2
chains=${SCAN_CHAINS:-32}
lengths=${SCAN_LENGTHS:-1131,1132}
threads=${SIM_THREADS:-4}

root=$(cd "$(dirname "$0")/.." && pwd)
started=$(date +%s)

fail() {
  echo "scan-sim: FAIL  $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
sim_run=${SIM_RUN:-$(make -s --no-print-directory -C "$root" -f tools/tools.mk \
  --eval 'sim-run: ; @echo $(SIM_RUN)' sim-run)}
[ -n "$sim_run" ] || fail "no simulator command"
mkdir -p "$folder"
rm -f "$folder/chains.txt" "$folder/trace.log" "$folder/shift.log"

# ------------------------------------------------------------------
# Chains traced from scan_in to scan_out
# ------------------------------------------------------------------

echo "scan-sim: $netlist"
python3 "$root/tb/gate/scan_chains.py" "$netlist" --chains "$chains" --lengths "$lengths" \
  --out "$folder/chains.txt" > "$folder/trace.log" 2>&1
traced=$?
sed 's/^/  trace  /' "$folder/trace.log"
[ -s "$folder/chains.txt" ] || fail "no chain traced"

# ------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------

"$root/tb/gate/cell_models.sh" "$folder/cells" || fail "cell models"

# Function only: the kit's specify blocks hold zero delays and limits.
# shellcheck disable=SC2086
timeout "${SIM_TIMEOUT:-900}" $sim_run --gate tb_scan_shift "$threads" \
  "$root/tb/gate/tb_scan_shift.sv" "$netlist" "$root"/model/macros/*.sv \
  -f "$folder/cells/cells.f" "+chains=$folder/chains.txt" "+margin=${SCAN_MARGIN:-64}" \
  > "$folder/shift.log" 2>&1
simulated=$?
grep -E '^(PASS|FAIL|SCAN SHIFT)' "$folder/shift.log" | sed 's/^/  shift  /'

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

seconds=$(($(date +%s) - started))
faults=()
[ $traced -eq 0 ] || faults+=("trace, see $folder/trace.log")
if [ $simulated -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$folder/shift.log"; then
  if ! grep -q '^SCAN SHIFT' "$folder/shift.log"; then
    tail -n 20 "$folder/shift.log" | sed 's/^/  /'
  fi
  faults+=("shift (exit $simulated), see $folder/shift.log")
fi
if [ ${#faults[@]} -gt 0 ]; then
  for fault in "${faults[@]}"; do
    echo "scan-sim: FAIL  $fault"
  done
  fail "$netlist in ${seconds} s"
fi
echo "scan-sim: PASS  $(grep -c '^PASS  chain' "$folder/trace.log") chains in ${seconds} s"
