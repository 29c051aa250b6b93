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
  rm -f "$out/floorplan.txt" "$out/placement.txt" "$out/cells.txt" "$out/nets.txt" "$out/fs_top.config"

  # floorplan regions before placement, checked before routing
  placer=(${PNR_PLACER:---placer static})
  export FLOORPLAN_OUT=$out FLOORPLAN_NETLIST=$json FLOORPLAN_PLACER=${placer[1]} FLOORPLAN_APPLIED=0
  floorplan=(--pre-route flow/floorplan_check.py)
  if [ -n "${PNR_FLOORPLAN-flow/floorplan.py}" ]; then
    FLOORPLAN_APPLIED=1
    floorplan+=(--pre-place "${PNR_FLOORPLAN-flow/floorplan.py}")
  fi
  heatmap=()
  if [ -n "${PNR_HEATMAP:-}" ]; then
    rm -rf "$out/heatmap"
    mkdir -p "$out/heatmap"
    heatmap=(--router2-heatmap "$out/heatmap/route")
  fi

  # router2 routes the full design in minutes where router1 had not converged after 40
  timeout "${PNR_TIMEOUT:-0}" nextpnr-ecp5 "${device[@]}" --json "$json" --lpf constraints/fs_top.lpf \
    "${placer[@]}" --router router2 --seed "$seed" --threads "${PNR_THREADS:-3}" \
    "${floorplan[@]}" "${heatmap[@]}" \
    --report "$out/report.json" --detailed-timing-report --sdf "$out/fs_top.sdf" \
    --textcfg "$out/fs_top.config" \
    --log "$out/nextpnr.log" > /dev/null 2>&1 && routed=1 || routed=0
  grep -q "Program finished normally" "$out/nextpnr.log" || routed=0
  grep -q "^ERROR" "$out/nextpnr.log" && routed=0
  if [ "$FLOORPLAN_APPLIED" = 1 ]; then
    grep -q "^floorplan: PASS" "$out/floorplan.txt" 2>/dev/null || { echo "floorplan check did not pass"; routed=0; }
  fi
  if [ -s "$out/fs_top.config" ]; then
    ecppack --compress "$out/fs_top.config" "$out/fs_top.bit" || routed=0
  fi
  [ -s "$out/cells.txt" ] && python3 scripts/placement_png.py "$out" "$out/placement.png" --netlist "$json" || true
  python3 scripts/pnr_summary.py "$out" > "$out/summary.txt" || true
  [ "$FLOORPLAN_APPLIED" = 1 ] && { grep "^floorplan:" "$out/floorplan.txt" 2>/dev/null || echo "floorplan: no report"; } >> "$out/summary.txt"
  cat "$out/summary.txt"
  [ "$routed" = 1 ]
  ;;
*)
  echo "pnr.sh: unknown mode $mode" >&2; exit 2 ;;
esac
