#!/usr/bin/env bash
set -uo pipefail
BUILD=${BUILD:-build}
mkdir -p "$BUILD/ci"
passed=0
failed=0
failures=()
for stage in lint constraints model-test unit tb synth pack mutants; do
  start=$(date +%s)
  if make --no-print-directory "$stage" > "$BUILD/ci/$stage.log" 2>&1; then
    result=passed; passed=$((passed + 1))
  else
    result=FAILED; failed=$((failed + 1)); failures+=("$stage")
  fi
  echo "stage $stage: $result in $(( $(date +%s) - start )) s"
  grep -E "^(lint|unit|tb|synth|pack|mutant|model|constraints)[ :]" "$BUILD/ci/$stage.log" | tail -30 | sed 's/^/  /'
  [ "$result" = passed ] || tail -40 "$BUILD/ci/$stage.log" | sed 's/^/  | /'
done
[ "$failed" -eq 0 ] || echo "failed stages: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
