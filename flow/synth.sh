#!/usr/bin/env bash
# usage: synth.sh [top [output folder [frontend options...]]], fs_top into build/synth by default
set -euo pipefail
BUILD=${BUILD:-build}
top=${1:-fs_top}
out=${2:-$BUILD/synth}
shift $(( $# < 2 ? $# : 2 ))
mkdir -p "$out"

# fpga sides of the wrappers, primitive declarations for the frontend
python3 flow/blackboxes.py "$out/ecp5_blackboxes.sv" 'rtl/proto/*.sv' 'rtl/wrap/fpga/*.sv'
{
  echo rtl/core/fs_pkg.sv
  ls rtl/core/*.sv | grep -v fs_pkg.sv
  ls rtl/wrap/fpga/*.sv rtl/proto/*.sv
} > "$out/files.f"

yosys -l "$out/yosys.log" -p "
  read_slang $out/ecp5_blackboxes.sv -f $out/files.f --top $top $*
  hierarchy -check -top $top
  synth_ecp5 -top $top -nowidelut -json $out/$top.json
  tee -o $out/stat.txt stat
" > /dev/null

python3 scripts/check_synth.py "$out/yosys.log" "$out/stat.txt"
