#!/usr/bin/env bash
# logic cells per instance, from a synthesis that keeps the hierarchy
set -euo pipefail
BUILD=${BUILD:-build}
unit=${1:-fs_top}
out=$BUILD/area/$unit
mkdir -p "$out"

python3 flow/blackboxes.py "$out/ecp5_blackboxes.sv" 'rtl/proto/*.sv' 'rtl/wrap/fpga/*.sv' > /dev/null
files=(rtl/core/fs_pkg.sv $(ls rtl/core/*.sv | grep -v fs_pkg.sv) rtl/wrap/fpga/*.sv rtl/proto/*.sv)

yosys -q -l "$out/yosys.log" -p "
  read_slang $out/ecp5_blackboxes.sv ${files[*]} --top $unit --keep-hierarchy
  hierarchy -check -top $unit
  synth_ecp5 -top $unit -nowidelut -noflatten
  tee -q -o $out/stat.txt stat
" > /dev/null

python3 scripts/area_report.py "$out/stat.txt" | tee "$out/area.txt"
