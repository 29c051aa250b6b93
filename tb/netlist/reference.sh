#!/usr/bin/env bash
# usage: reference.sh <case>
set -uo pipefail
cd "$(dirname "$0")/../.."
build=$(realpath -m "${BUILD:-build}")
out=$build/reference
jobs=${JOBS:-3}
name=$1
case_dir=tests/cases/$name
mkdir -p "$out"

[ -f "$case_dir/config.txt" ] || { echo "reference: case $case_dir is missing"; exit 1; }
make -C model BUILD="$build" > "$out/model_build.log" 2>&1 || { echo "reference: model build failed"; exit 1; }

# rtl testbench that captures every trace record and records the pins
sources="rtl/core/fs_pkg.sv $(ls rtl/core/*.sv | grep -v '/fs_pkg.sv$') $(ls rtl/wrap/asic/*.sv) $(ls rtl/proto/*.sv)
  $(ls tb/sim/*.sv) tb/models/fs_rgmii_phy.sv tb/models/fs_sdram_model.sv tb/models/fs_usb_host.sv tb/models/fs_mdio_phy.sv
  tb/top/fs_reset_checker.sv tb/top/tb_top.sv"
# -CFLAGS -O2 overrides the -Os that verilator puts first
python3 scripts/stage.py reference-build -i $sources 'tb/top/*.svh' 'tb/netlist/*.svh' 'tb/fourstate/*.svh' \
  -o "$out/obj/tb_top" -- \
  verilator --binary --timing -j "$jobs" -O2 -CFLAGS -O2 --timescale 1ns/1ps -Itb/top -Wno-fatal -Wno-lint -Wno-style \
    -DTRACE_ALL -DPIN_RECORD --top-module tb_top -Mdir "$out/obj" -o tb_top $sources > "$out/build.log" 2>&1 \
  || { grep -m 5 -E "%Error|error:" "$out/build.log"; echo "reference: build failed, see $out/build.log"; exit 1; }

run=$out/$name
rm -rf "$run"
mkdir -p "$run"
timeout 1800 "$out/obj/tb_top" +case="$case_dir" +out="$run" +scenario=plain +timeout_us=8000 \
  +record="$run/pins.txt" > "$run/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || { echo "reference: $name ended with status $status, see $run/sim.log"; exit 1; }
verdict=$(python3 tb/top/compare.py "$case_dir" "$run" --model "$build/model/fs_model" 2>&1)
echo "$verdict" > "$run/verdict.txt"
case $verdict in
  PASS*) echo "reference $name: passed (${verdict#PASS })" ;;
  *) echo "reference $name: FAILED"; echo "$verdict" | head -4 | sed 's/^/  /'; exit 1 ;;
esac
