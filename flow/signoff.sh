#!/usr/bin/env bash
set -uo pipefail
BUILD=${BUILD:-build}
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: flow/signoff.sh <seed_dir> [netlist]" >&2
  exit 2
fi
seed_dir=$1
netlist=${2:-$BUILD/synth/fs_top.json}
out=$BUILD/timing/$(basename "$seed_dir")
mkdir -p "$out"
rm -f "$out/hold.txt" "$out/crossings.txt" "$out/summary.txt"

for input in "$seed_dir/fs_top.sdf" "$seed_dir/report.json" "$netlist"; do
  [ -f "$input" ] || { echo "signoff: $input missing" >&2; exit 2; }
done

# hold within each clock
python3 scripts/hold_check.py "$seed_dir/fs_top.sdf" --netlist "$netlist" --root "${ROOT:-.}" \
  --out "$out/hold.txt" > /dev/null
hold=$?

# crossings between clocks. The reset button and the shared mdio line have no
# clock, and every other input must be sampled by I/O registers of one clock
async=()
for port in ${ASYNC_INPUTS-rst_btn_n mdio}; do async+=(--async-input "$port"); done
python3 scripts/cdc_check.py "$netlist" --sdf "$seed_dir/fs_top.sdf" --report "$seed_dir/report.json" \
  --input-pins "${async[@]}" --root "${ROOT:-.}" --out "$out/crossings.txt" > /dev/null
crossings=$?

{
  echo "sign-off of $seed_dir"
  if [ -f "$out/hold.txt" ]; then
    grep -E "checked inputs|^hold check: " "$out/hold.txt"
    sed -n '/^clock  *inputs/,/^$/p' "$out/hold.txt"
  else
    echo "hold check: no report"
  fi
  if [ -f "$out/crossings.txt" ]; then
    grep -E "^[0-9]+ crossings, |^[0-9]+ input pins, |^crossing check: " "$out/crossings.txt"
    grep -E "  FAIL$" "$out/crossings.txt" | cut -c1-200 || true
  else
    echo "crossing check: no report"
  fi
} | tee "$out/summary.txt"

[ $hold -eq 0 ] && [ $crossings -eq 0 ]
