#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/mem/unit${MEM_VARIANT:+-$MEM_VARIANT}
src=${MEM_SRC:-rtl/proto}
mkdir -p "$out"

verilator --binary --timing -j "${JOBS:-2}" -O2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style ${MEM_VFLAGS:-} \
  --top-module tb_mem -Mdir "$out/obj" -o tb_mem \
  rtl/wrap/asic/fs_sync.sv rtl/wrap/asic/fs_reset_sync.sv rtl/wrap/asic/fs_async_fifo.sv rtl/wrap/asic/fs_bus_sync.sv \
  rtl/wrap/asic/fs_sram_dp.sv tb/sim/BB.sv tb/sim/ODDRX1F.sv \
  "$src/fs_sdram_io.sv" "$src/fs_sdram_ctrl.sv" "$src/fs_mem_fabric.sv" \
  tb/models/fs_sdram_model.sv tb/unit/mem/tb_mem.sv > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

cd "$out"
status=0
timeout 900 ./obj/tb_mem "$@" > run.log 2>&1 || status=$?
cat run.log
grep -qE '^[0-9]+ passed, 0 failed$' run.log || status=1
exit "$status"
