#!/bin/sh
# usb bridge and host register testbench, fails unless the verdict is PASS
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/wrap/usb
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_usb -Mdir "$build" -o sim \
  "$root/tb/unit/usb/tb_usb.sv" "$root/tb/models/fs_usb_host.sv" "$root/tb/sim/BB.sv" \
  "$root/rtl/proto/fs_usb_bridge.sv" "$root/rtl/proto/fs_host_regs.sv" \
  "$root/rtl/wrap/fpga/fs_async_fifo.sv" "$root/rtl/wrap/fpga/fs_sync.sv" "$root/rtl/wrap/fpga/fs_reset_sync.sv" > "$build/build.log" 2>&1 \
  || { echo "FAIL usb: build, see $build/build.log"; exit 1; }
"$build/sim" > "$build/sim.log" 2>&1 || true
grep -E "^(PASS|FAIL)" "$build/sim.log" || echo "FAIL usb: no verdict, see $build/sim.log"
grep -q "^PASS usb" "$build/sim.log" && ! grep -q "^FAIL" "$build/sim.log"
