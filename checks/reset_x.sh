#!/usr/bin/env bash
# Four-state reset simulation of the RTL or a netlist
set -euo pipefail

# SIMULATOR holds the simulator's command for tests/cases/reset_x_tb.sv, which takes a file list
# as its last argument.
if [ $# -lt 2 ] || [ -z "${SIMULATOR:-}" ]; then
  echo "usage: SIMULATOR=COMMAND reset_x.sh OUT_DIR SOURCE..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$1
shift
mkdir -p "$out_dir"

# File list
for source in "$@"; do
  if [ ! -f "$source" ]; then
    echo "reset_x: $source is missing" >&2
    exit 1
  fi
done
printf '%s\n' "$@" "$root/tests/cases/reset_x_tb.sv" > "$out_dir/files.f"

# Simulation
log=$out_dir/simulation.log
status=0
$SIMULATOR "$out_dir/files.f" > "$log" 2>&1 || status=$?
grep -i -m 20 -E 'error|fatal' "$log" >&2 || true
grep -E '^reset_x: [0-9]+ samples' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^reset_x: PASS$' "$log"; then
  echo "reset_x: FAIL, the simulator exited with $status (log in $log)" >&2
  exit 1
fi
echo "reset_x: PASS ($log)"
