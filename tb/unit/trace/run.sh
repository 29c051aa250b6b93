#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/trace/unit
here=$root/tb/unit/trace

command -v verilator > /dev/null || { echo "run.sh: verilator not found"; exit 2; }
mkdir -p "$build"

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module tb_trace -Mdir "$build" \
  "$root/rtl/core/fs_pkg.sv" "$root/rtl/wrap/asic/fs_sram_dp.sv" "$root/rtl/core/fs_counter_bank.sv" \
  "$root/rtl/proto/fs_trace.sv" "$here/tb_trace.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
"$build/Vtb_trace" +verilator+rand+reset+2 | tee "$build/run.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log"
