#!/usr/bin/env bash
# equivalence of fs_counter_bank with its earlier implementation, by induction
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")/formal/counter_bank
tasks=${*:-rx_port engine parser ring_manager consumer mover trace page_store}
mkdir -p "$build"

command -v sby > /dev/null || { echo "formal: sby not found"; exit 1; }

# the planted task takes a bank whose reads see a high part one cycle before its first turn
stage() {
  local dir=$build/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$here/equiv.sby" "$here/equiv.sv" "$here/fs_counter_bank_reference.sv" "$dir/"
  if [ "$1" = planted ]; then
    sed 's/assign written  = swept || pick < turn;/assign written  = swept || pick <= turn;/' \
      "$root/rtl/core/fs_counter_bank.sv" > "$dir/fs_counter_bank.sv"
    cmp -s "$dir/fs_counter_bank.sv" "$root/rtl/core/fs_counter_bank.sv" && { echo "formal planted: fault not planted"; return 1; }
  else
    cp "$root/rtl/core/fs_counter_bank.sv" "$dir/"
  fi
  return 0
}

passed=0
failed=0
for task in $tasks planted; do
  stage "$task" || { echo "formal $task: not staged"; failed=$((failed + 1)); continue; }
  start=$(date +%s)
  (cd "$build/$task" && timeout "${FORMAL_LIMIT:-900}" sby -f -d run equiv.sby "$task" > sby.log 2>&1)
  verdict=$(awk '{print $1; exit}' "$build/$task/run/status" 2>/dev/null)
  seconds=$(( $(date +%s) - start ))

  # the planted bank must fail on its answers, not on an invariant of the proof
  if [ "$task" = planted ]; then
    want=FAIL
    if [ "${verdict:-none}" = FAIL ] && ! grep -q 'failed assertion equiv.answers_match ' "$build/$task/sby.log"; then
      verdict="FAIL on another assertion"
    fi
  else
    want=PASS
  fi
  if [ "${verdict:-none}" = "$want" ]; then
    echo "formal $task: ${verdict} as expected in $seconds s"
    passed=$((passed + 1))
  else
    echo "formal $task: ${verdict:-no verdict} after $seconds s, expected $want (see $build/$task/sby.log)"
    failed=$((failed + 1))
  fi
done
echo "formal: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
