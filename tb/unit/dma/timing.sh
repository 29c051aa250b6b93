#!/usr/bin/env bash
# ring manager alone, out of context, against 67 MHz
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/dma/timing
mkdir -p "$out"
cd "$root"

for tool in yosys nextpnr-ecp5; do
  command -v $tool > /dev/null || { echo "timing.sh: $tool not found"; exit 2; }
done

top=${1:-fs_ring_manager}
files="rtl/core/fs_pkg.sv rtl/wrap/asic/fs_sram_dp.sv rtl/core/fs_counter_bank.sv rtl/core/fs_page_pool.sv"
files="$files rtl/core/fs_dma_chunks.sv rtl/core/fs_page_dma.sv rtl/core/fs_ring_manager.sv rtl/proto/fs_page_consumer.sv"

yosys -l "$out/$top.yosys.log" -p "
  read_slang $files --top $top
  hierarchy -check -top $top
  synth_ecp5 -top $top -nowidelut -json $out/$top.json
  tee -o $out/$top.stat stat
" > /dev/null

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json "$out/$top.json" \
  --freq 67 --placer static --seed 1 --threads 1 --report "$out/$top.report.json" \
  --log "$out/$top.pnr.log" > /dev/null 2>&1 || { tail -20 "$out/$top.pnr.log"; exit 1; }

grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$out/$top.pnr.log" | sed 's/^Info:[[:space:]]*//'
grep -E "Max frequency for clock" "$out/$top.pnr.log" | tail -1 | sed 's/^[A-Za-z]*: *//' 
fmax=$(grep -oE "Max frequency for clock[^:]*: [0-9.]+ MHz" "$out/$top.pnr.log" | tail -1 | grep -oE "[0-9.]+ MHz" | cut -d' ' -f1)
[ -n "$fmax" ] || { echo "timing.sh: no frequency reported"; exit 1; }
awk -v f="$fmax" 'BEGIN { exit !(f >= 67.0) }' || { echo "timing.sh: $fmax MHz below 67 MHz"; exit 1; }
echo "timing.sh: $top meets 67 MHz ($fmax MHz)"
