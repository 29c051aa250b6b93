#!/usr/bin/env bash
set -euo pipefail
BUILD=${BUILD:-build}
out=$BUILD/synth
mkdir -p "$out"

# fpga sides of the wrappers, primitive declarations for the frontend
python3 flow/blackboxes.py "$out/ecp5_blackboxes.sv" 'rtl/proto/*.sv' 'rtl/wrap/fpga/*.sv'
{
  echo rtl/core/fs_pkg.sv
  ls rtl/core/*.sv | grep -v fs_pkg.sv
  ls rtl/wrap/fpga/*.sv rtl/proto/*.sv
} > "$out/files.f"

yosys -l "$out/yosys.log" -p "
  read_slang $out/ecp5_blackboxes.sv -f $out/files.f --top fs_top
  hierarchy -check -top fs_top
  synth_ecp5 -top fs_top -nowidelut -json $out/fs_top.json
  tee -o $out/stat.txt stat
" > /dev/null

python3 scripts/check_synth.py "$out/yosys.log" "$out/stat.txt"
