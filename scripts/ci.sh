#!/usr/bin/env bash
set -uo pipefail
BUILD=${BUILD:-build}
log=$BUILD/ci
mkdir -p "$log"
rm -f "$log"/*.result
start=$(date +%s)

run_stage() {
  local stage=$1
  local begin=$(date +%s)
  if make --no-print-directory "$stage" > "$log/$stage.log" 2>&1; then
    echo "passed $(( $(date +%s) - begin ))" > "$log/$stage.result"
  else
    echo "FAILED $(( $(date +%s) - begin ))" > "$log/$stage.result"
  fi
}

# synthesis and pack take longest, so they run beside everything else. the
# receive port netlist run follows them, once the model tests have built the
# model that its comparison shares with the top-level cases
(
  run_stage synth
  if grep -q passed "$log/synth.result"; then run_stage pack; else echo "FAILED 0" > "$log/pack.result"; fi
  while [ ! -f "$log/model-test.result" ]; do sleep 5; done
  run_stage rx-netlist
) &
implementation=$!

for stage in lint constraints model-test; do run_stage "$stage"; done
run_stage unit &
units=$!
run_stage tb
wait $units
run_stage mutants
wait $implementation

passed=0
failed=0
for stage in lint constraints model-test unit tb synth pack rx-netlist mutants; do
  read -r result seconds < "$log/$stage.result" || { result=FAILED; seconds=0; }
  echo "stage $stage: $result in $seconds s"
  grep -E "^(lint|unit|tb|case|synth|pack|rx netlist|mutant|constraints)[ :]|^[0-9]+ passed, [0-9]+ failed" "$log/$stage.log" | tail -40 | sed 's/^/  /'
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -40 "$log/$stage.log" | sed 's/^/  | /'
  fi
done
echo "ci: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
