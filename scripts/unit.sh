#!/usr/bin/env bash
set -uo pipefail
BUILD=${BUILD:-build}
units=()
for script in tb/unit/*/run.sh; do
  unit=$(basename "$(dirname "$script")")
  mkdir -p "$BUILD/unit/$unit"
  timeout 1200 bash "$script" > "$BUILD/unit/$unit/run.log" 2>&1 &
  units+=("$unit:$!")
done
[ ${#units[@]} -gt 0 ] || { echo "unit: no unit testbench found"; exit 1; }

passed=0
failed=0
for entry in "${units[@]}"; do
  unit=${entry%%:*}
  if wait "${entry##*:}"; then
    echo "unit $unit: passed ($(grep -E '^[0-9]+ passed, [0-9]+ failed' "$BUILD/unit/$unit/run.log" | tail -1))"
    passed=$((passed + 1))
  else
    echo "unit $unit: FAILED"
    tail -20 "$BUILD/unit/$unit/run.log"
    failed=$((failed + 1))
  fi
done
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
