#!/usr/bin/env bash
# usage: run.sh   or   BANK=<file> run.sh   or   run.sh --faults
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}
mkdir -p "$build"
build=$(cd "$build" 2>/dev/null && pwd || echo "$root/build")/counter_bank
here=$root/tb/unit/counter_bank
bank=${BANK:-$root/rtl/core/fs_counter_bank.sv}

for tool in verilator iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "run.sh: $tool not found"; echo "0 passed, 1 failed"; exit 2; }
done
[ -f "$bank" ] || { echo "run.sh: $bank not found"; echo "0 passed, 1 failed"; exit 2; }
mkdir -p "$build"

if [ "${1:-}" = "--faults" ]; then
  BUILD=$(dirname "$build") python3 "$here/faults.py"
  exit $?
fi

sources="$bank $here/bank_bench.sv $here/tb_bank.sv"
passed=0
failed=0

# every check of a run counts, and a run without its summary line is one failure
tally() {
  local log=$1 line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$line" ]; then
    tail -5 "$log"
    failed=$((failed + 1))
    return
  fi
  grep -E '^(FAIL|time-out)' "$log" | head -10
  passed=$((passed + ${line%% passed*}))
  failed=$((failed + $(echo "$line" | sed -E 's/.*, ([0-9]+) failed/\1/')))
}

if verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
     --top-module tb_bank -Mdir "$build/obj" $sources > "$build/build.log" 2>&1; then
  for seed in ${SEEDS:-1}; do
    timeout 300 "$build/obj/Vtb_bank" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/seed$seed.log" 2>&1
    echo "seed $seed:"
    grep -E '^[a-z_]+ +N=' "$build/seed$seed.log"
    tally "$build/seed$seed.log"
  done
else
  tail -20 "$build/build.log"
  echo "run.sh: verilator build failed"
  failed=$((failed + 1))
fi

# four-state run without the long counts, no unknown answer after reset
mkdir -p "$build/icarus"
if iverilog -g2012 -o "$build/icarus/tb_bank.vvp" $sources > "$build/icarus/build.log" 2>&1; then
  timeout 300 vvp -n "$build/icarus/tb_bank.vvp" +short > "$build/icarus/run.log" 2>&1
  echo "four-state, short:"
  grep -E '^[a-z_]+ +N=' "$build/icarus/run.log"
  tally "$build/icarus/run.log"
else
  grep -v warning "$build/icarus/build.log" | head -20
  echo "run.sh: iverilog build failed"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
