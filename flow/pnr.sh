#!/usr/bin/env bash
set -euo pipefail
BUILD=${BUILD:-build}
mode=${1:-route}
seed=${2:-1}
json=$BUILD/synth/fs_top.json
device=(--85k --package CABGA554 --speed 8)

case $mode in
pack)
  out=$BUILD/pack
  mkdir -p "$out"
  nextpnr-ecp5 "${device[@]}" --json "$json" --lpf constraints/fs_top.lpf \
    --pack-only --report "$out/report.json" --write "$out/packed.json" --log "$out/nextpnr.log" > /dev/null 2>&1 \
    || { tail -30 "$out/nextpnr.log"; exit 1; }
  python3 scripts/check_pack.py "$out/nextpnr.log" "$out/report.json"
  python3 scripts/check_io_registers.py "$out/packed.json" flow/io_registers.txt --out "$out/io_registers.txt"
  ;;
route)
  out=$BUILD/pnr/seed$seed
  mkdir -p "$out"
  # router2 routes the full design in minutes where router1 had not converged after 40
  nextpnr-ecp5 "${device[@]}" --json "$json" --lpf constraints/fs_top.lpf \
    ${PNR_PLACER:---placer static} --router router2 --seed "$seed" --threads "${PNR_THREADS:-3}" \
    --report "$out/report.json" --detailed-timing-report --sdf "$out/fs_top.sdf" \
    --textcfg "$out/fs_top.config" \
    --log "$out/nextpnr.log" > /dev/null 2>&1 && routed=1 || routed=0
  grep -q "Program finished normally" "$out/nextpnr.log" || routed=0
  grep -q "^ERROR" "$out/nextpnr.log" && routed=0
  if [ -s "$out/fs_top.config" ]; then
    ecppack --compress "$out/fs_top.config" "$out/fs_top.bit" || routed=0
  fi
  [ -s "$out/fs_top.config" ] && python3 scripts/placement_png.py "$out/fs_top.config" "$out/placement.png" || true
  python3 scripts/pnr_summary.py "$out" > "$out/summary.txt" || true
  cat "$out/summary.txt"
  [ "$routed" = 1 ]
  ;;
*)
  echo "pnr.sh: unknown mode $mode" >&2; exit 2 ;;
esac
