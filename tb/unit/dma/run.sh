#!/usr/bin/env bash
# usage: run.sh [scenario]   or   run.sh --mutants
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/dma
here=$root/tb/unit/dma

mkdir -p "$build"
for tool in verilator g++ make yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "run.sh: $tool not found"; exit 2; }
done

sources() {
  local rtl=$1
  echo "$rtl/core/fs_pkg.sv $root/rtl/wrap/asic/fs_sram_dp.sv $rtl/core/fs_counter_bank.sv"
  echo "$rtl/core/fs_page_pool.sv $rtl/core/fs_dma_chunks.sv $rtl/core/fs_page_dma.sv"
  echo "$rtl/core/fs_ring_manager.sv $rtl/proto/fs_page_consumer.sv $here/tb_dma.sv"
}

build() {
  local rtl=$1 obj=$2
  mkdir -p "$obj"
  verilator --cc --exe --build -j "${JOBS:-3}" -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_dma -Mdir "$obj" -CFLAGS "-O2 -std=c++17" \
    $(sources "$rtl") "$here/tb_dma.cpp" > "$obj/build.log" 2>&1 \
    || { tail -30 "$obj/build.log"; return 1; }
}

# the slang frontend of the synthesis flow is stricter than verilator about declaration order
if ! yosys -q -p "read_slang $(sources "$root/rtl" | tr '\n' ' ' | sed "s|$here/tb_dma.sv||") --top fs_ring_manager --top fs_page_consumer" \
     > "$build/slang.log" 2>&1; then
  mkdir -p "$build"; grep -i error "$build/slang.log" | head; echo "run.sh: slang elaboration failed"; exit 1
fi

# four-state run: no unknown control output from the first cycle after reset
xcheck() {
  iverilog -g2012 -o "$build/xcheck.vvp" $(sources "$root/rtl" | tr '\n' ' ' | sed "s|$here/tb_dma.sv||") \
    "$here/tb_xcheck.sv" -s tb_xcheck > "$build/xcheck.log" 2>&1 || { grep -v sorry "$build/xcheck.log"; return 1; }
  timeout 600 vvp -n "$build/xcheck.vvp" | tail -2
  [ "${PIPESTATUS[0]}" = 0 ]
}

if [ "${1:-}" != "--mutants" ]; then
  build "$root/rtl" "$build/obj"
  status=0
  timeout 1200 "$build/obj/Vtb_dma" "$@" || status=$?
  if [ $# = 0 ]; then
    xcheck || status=1
  fi
  exit $status
fi

# each mutant breaks one rule and must make the testbench fail within four seeds
mutants=(
  "core/fs_page_dma.sv@(event_extent && closed[event_slot] || event_close) && left_next == '0@(event_extent && closed[event_slot] || event_close)@release before read-out"
  "core/fs_page_dma.sv@PTR_W'(tail - head) <= PTR_W'(tail - head_mark)@1'b1@entry before acknowledgement"
  "core/fs_page_dma.sv@flush_want_slots = closed & pend_valid & pend_settled;@flush_want_slots = '0;@pending row never flushed"
  "core/fs_page_dma.sv@if (copying) flush_want_slots[copy_slot] = 1'b0;@@pending row flushed during its own copy"
  "core/fs_dma_chunks.sv@wr_ack_valid && wr_ack_epoch == {core_epoch, seen_epoch}@wr_ack_valid@stale acknowledgement taken"
  "core/fs_dma_chunks.sv@if (seen_epoch != mem_epoch) begin@if (1'b0) begin@no replay on a new epoch"
  "core/fs_dma_chunks.sv@replay_at     = replay_behind[PTR_W-1] ? head : replay;@replay_at     = replay;@replay behind the oldest chunk"
  "core/fs_page_pool.sv@op_end[PAGE_W:5] == {1'b0, op_page[PAGE_W-1:5]} ?@1'b0 ?@pool range end ignored"
  "proto/fs_page_consumer.sv@rewinding   <= read_count != '0;@rewinding   <= 1'b0;@consumer keeps reads lost to a memory reset"
)
status=0
for m in "${mutants[@]}"; do
  IFS='@' read -r file pattern replacement label <<< "$m"
  copy=$build/mutant/rtl
  rm -rf "$copy"; mkdir -p "$copy"; cp -r "$root/rtl/core" "$root/rtl/proto" "$copy/"
  if ! python3 - "$copy/$file" "$pattern" "$replacement" <<'PY'
import sys
path, pattern, replacement = sys.argv[1:4]
text = open(path).read()
if text.count(pattern) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(pattern, replacement))
PY
  then
    echo "mutant '$label': pattern not found once"; status=1; continue
  fi
  build "$copy" "$build/mutant/obj" || { echo "mutant '$label': does not build"; status=1; continue; }
  if SEEDS=4 timeout 1200 "$build/mutant/obj/Vtb_dma" > "$build/mutant/$(basename "$file").log" 2>&1; then
    echo "mutant '$label': NOT caught"; status=1
  else
    echo "mutant '$label': caught ($(grep -m1 -E '^  cycle' "$build/mutant/$(basename "$file").log" | cut -c3-100))"
  fi
done
exit $status
