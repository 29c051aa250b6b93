#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
build=$(realpath -m "${BUILD:-build}")
out=$build/netlist
jobs=${JOBS:-3}
name=${NETLIST_CASE:-slotpressure}
case_dir=$root/tests/cases/$name
mkdir -p "$out"

fail() {
  echo "netlist: FAILED, $1"
  exit 1
}

for tool in yosys yosys-config verilator python3 cmp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$build/synth/fs_top.json" ] || fail "$build/synth/fs_top.json is missing, run make synth"

# the rtl on the same case gives the accept log, the model's input
bash tb/netlist/reference.sh "$name" || fail "no reference run"
reference=$build/reference/$name

# synthesized netlist as verilog, for the library's cell models and the
# project's models of the block ram, pll, ddr and i/o cells
library=$(yosys-config --datdir)
python3 tb/netlist/prepare.py "$build/synth/fs_top.json" "$out/fs_top_sim.json" || fail "netlist preparation"
yosys -q -p "read_json $out/fs_top_sim.json; write_verilog -noattr $out/fs_top_netlist.v" > /dev/null \
  || fail "netlist to verilog"
printf '`define NO_INCLUDES\n`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > "$out/cells.v"

# the netlist gives about 150 MB of C++, so the compiler is kept to light
# optimization to hold the build time down
start=$(date +%s)
sources="$out/cells.v $out/fs_top_netlist.v tb/sim/BB.sv tb/sim/DP16KD.sv tb/sim/EHXPLLL.sv tb/sim/IDDRX1F.sv
  tb/sim/ODDRX1F.sv tb/netlist/MULT18X18D.sv rtl/core/fs_pkg.sv tb/models/fs_rgmii_phy.sv tb/models/fs_sdram_model.sv
  tb/models/fs_usb_host.sv tb/top/tb_top.sv"
python3 scripts/stage.py netlist-build -i $sources 'tb/top/*.svh' 'tb/netlist/*.svh' \
  -o "$out/obj/tb_top" -- \
  verilator --binary --timing -j "$jobs" -O2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --timescale 1ns/1ps -Itb/top -I"$library/ecp5" \
    -Wno-fatal -Wno-lint -Wno-style -DNETLIST -DTRACE_ALL --top-module tb_top -Mdir "$out/obj" -o tb_top \
    -v "$library/simcells.v" $sources > "$out/build.log" 2>&1 \
  || { grep -m 5 -E "%Error|error:" "$out/build.log"; fail "build, see $out/build.log"; }
echo "netlist build: $(( $(date +%s) - start )) s"

start=$(date +%s)
run=$out/$name
rm -rf "$run"
mkdir -p "$run"
timeout 3600 "$out/obj/tb_top" +case="$case_dir" +out="$run" +scenario=plain +timeout_us=8000 > "$run/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation ended with status $status: $(grep -m 1 -E "ERROR|Error|fatal" "$run/sim.log")"
echo "netlist run: $(( $(date +%s) - start )) s"

# the model on the reference's accept log against the netlist's trace and
# entries, and both files against the reference run
cp "$reference/accept.txt" "$run/accept.txt"
verdict=$(python3 tb/top/compare.py "$case_dir" "$run" --model "$build/model/fs_model" --netlist --no-counters 2>&1)
echo "$verdict" > "$run/verdict.txt"
[[ $verdict == PASS* ]] || fail "$name against the model: $(echo "$verdict" | head -3)"
# entries are read back ring by ring, where the rtl run has them in publication order
cmp -s <(grep -v '^#' "$run/trace.txt") <(grep -v '^#' "$reference/trace.txt") || fail "trace.txt differs from the rtl run"
cmp -s <(grep -v '^#' "$run/entries.txt" | sort -s -n -k1,1 -k2,2) \
  <(grep -v '^#' "$reference/entries.txt" | sort -s -n -k1,1 -k2,2) || fail "entries.txt differs from the rtl run"
echo "netlist $name: passed (${verdict#PASS }), trace and entries equal to the rtl run"
