#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist
set -euo pipefail

# SIMULATOR holds the simulator's command for tests/cases/scan_shift_tb.sv, which takes a file
# list as its last argument.
if [ $# -lt 3 ] || [ -z "${SIMULATOR:-}" ]; then
  echo "usage: SIMULATOR=COMMAND scan_shift.sh NETLIST OUT_DIR MODEL..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
out_dir=$2/$(basename "$netlist" .v)
shift 2
mkdir -p "$out_dir"

# Chains, traced from each scan_in through SI and QN to its scan_out
python3 "$root/checks/scan_chains.py" "$netlist" "$out_dir/scan_chains.sv"

# File list
for source in "$@"; do
  if [ ! -f "$source" ]; then
    echo "scan_shift: $source is missing" >&2
    exit 1
  fi
done
printf '%s\n' "$netlist" "$@" "$out_dir/scan_chains.sv" "$root/tests/cases/scan_shift_tb.sv" > "$out_dir/files.f"

# Simulation
log=$out_dir/simulation.log
status=0
$SIMULATOR "$out_dir/files.f" > "$log" 2>&1 || status=$?
grep -i -m 20 -E 'error|fatal' "$log" >&2 || true
grep -E '^scan_shift: [0-9]+ chains' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^scan_shift: PASS$' "$log"; then
  echo "scan_shift: FAIL, the simulator exited with $status (log in $log)" >&2
  exit 1
fi
echo "scan_shift: PASS ($log)"
