#!/usr/bin/env bash
set -uo pipefail
BUILD=${BUILD:-build}
mkdir -p "$BUILD/pnr"
pids=()
for seed in "$@"; do
  bash flow/pnr.sh route "$seed" > "$BUILD/pnr/seed$seed.out" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
for seed in "$@"; do echo "== seed $seed"; cat "$BUILD/pnr/seed$seed/summary.txt" 2>/dev/null || echo "no summary"; done
exit $status
