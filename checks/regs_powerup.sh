#!/usr/bin/env bash
# One power-up simulation of the register port, on the RTL or a netlist
set -euo pipefail

# SIMULATOR holds the simulator's command for tests/cases/regs_powerup_tb.sv, which takes a file
# list as its last argument. REGS_POWERUP_PLUSARGS, in the simulator's own syntax, follows the list.
if [ $# -lt 2 ] || [ -z "${SIMULATOR:-}" ]; then
  echo "usage: SIMULATOR=COMMAND REGS_POWERUP_PLUSARGS=ARGS regs_powerup.sh OUT_DIR SOURCE..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$1
shift
mkdir -p "$out_dir"

# File list
for source in "$@"; do
  if [ ! -f "$source" ]; then
    echo "regs_powerup: $source is missing" >&2
    exit 1
  fi
done
printf '%s\n' "$@" "$root/tests/cases/regs_powerup_tb.sv" > "$out_dir/files.f"

# Simulation
log=$out_dir/simulation.log
status=0
# shellcheck disable=SC2086
$SIMULATOR "$out_dir/files.f" ${REGS_POWERUP_PLUSARGS:-} > "$log" 2>&1 || status=$?
# The verdict is the bench's last PASS or FAIL line, since the simulator may print after it.
verdict=$(grep -E '^regs_powerup: (PASS|FAIL)' "$log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [[ "$verdict" != "regs_powerup: PASS"* ]]; then
  grep -i -m 20 -E 'regs_powerup: failure|error|fatal' "$log" | sed "s#^#  #" >&2 || true
  echo "regs_powerup: FAIL in $out_dir, the simulator exited with $status: ${verdict:-no verdict} (log in $log)" >&2
  exit 1
fi
echo "regs_powerup: PASS in $out_dir"
