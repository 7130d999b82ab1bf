#!/usr/bin/env bash
# Byte-mask sweep of the load-ordering filter on the RTL
set -euo pipefail

# SIMULATOR holds the simulator's command for tests/cases/filter_mask_tb.sv, which takes a file
# list as its last argument. FILTER_MASK_PLUSARGS, in the simulator's own syntax, follows the list.
if [ $# -lt 2 ] || [ -z "${SIMULATOR:-}" ]; then
  echo "usage: SIMULATOR=COMMAND [FILTER_MASK_PLUSARGS=ARGS] filter_mask.sh OUT_DIR SOURCE..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$1
shift
mkdir -p "$out_dir"

# File list
for source in "$@"; do
  if [ ! -f "$source" ]; then
    echo "filter_mask: $source is missing" >&2
    exit 1
  fi
done
printf '%s\n' "$@" "$root/tests/cases/filter_mask_tb.sv" > "$out_dir/files.f"

# Simulation
log=$out_dir/simulation.log
status=0
# shellcheck disable=SC2086
$SIMULATOR "$out_dir/files.f" ${FILTER_MASK_PLUSARGS:-} > "$log" 2>&1 || status=$?
grep -m 20 -E '^filter_mask: (failure|mutant)' "$log" >&2 || true
grep -E '^filter_mask: [0-9]+ cycles' "$log" || true
# The simulator may print its own summary after the bench's last line, so the verdict is the
# bench's last line rather than the log's.
last=$(grep -E '^filter_mask: ' "$log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "filter_mask: PASS" ]; then
  echo "filter_mask: FAIL, the simulator exited with $status (log in $log)" >&2
  exit 1
fi
echo "filter_mask: PASS ($log)"
