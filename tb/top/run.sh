#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
build=$(realpath -m "${BUILD:-build}")
out=$build/tb
model=$build/model/fs_model
jobs=${JOBS:-$(nproc)}
mkdir -p "$out"

usage() {
  echo "usage: tb/top/run.sh short|long|selftest|<case>..." >&2
  exit 2
}
[ $# -gt 0 ] || usage

short="selftest bulk reorder loss overlap setconflict slotpressure finrst wrap minframes nontcp badfcs idle striped restart
  ecc holes dr1_rx_reset dr2_clock_loss dr3_evict_storm dr4_repeat dr9_resets"
long="long_bulk long_reorder long_loss long_overlap long_slotpressure long_minframes long_badfcs long_striped
  long_holes long_dr3_evict_storm"
case $1 in
  short) names=$short ;;
  long) names=$long ;;
  *) names="$*" ;;
esac

# generated traffic
need_case() {
  local scenario=$1 scale=$2 dir=$3
  rm -rf "$dir"
  if [ "$scenario" = evict_storm ]; then
    python3 tb/top/make_case.py evict_storm 1 "$dir" --scale "$scale"
  else
    "$build/model/fs_gen" "$scenario" 1 "$dir" --scale "$scale"
  fi
}

# name to case directory, scenario plusarg, time-out and earlier run to match
spec() {
  local name=$1
  dir=$root/tests/cases/$name scenario=plain timeout_us=8000 against=
  case $name in
    ecc) scenario=ecc ;;
    dr1_rx_reset) dir=$out/cases/evict_storm_2 scenario=dr1_rx_reset timeout_us=10000 ;;
    dr2_clock_loss) dir=$root/tests/cases/bulk scenario=dr2_clock_loss timeout_us=10000 ;;
    dr3_evict_storm) dir=$out/cases/evict_storm ;;
    dr4_repeat) dir=$root/tests/cases/slotpressure scenario=dr4_base ;;
    dr4_repeat_load) dir=$root/tests/cases/slotpressure scenario=dr4_load against=$out/dr4_repeat ;;
    dr9_resets_memory) dir=$root/tests/cases/bulk scenario=dr9_memory timeout_us=10000 ;;
    dr9_resets_core) dir=$root/tests/cases/bulk scenario=dr9_core timeout_us=10000 ;;
    dr9_resets_usb) dir=$root/tests/cases/bulk scenario=dr9_usb timeout_us=10000 ;;
    dr9_resets_memory_early) dir=$root/tests/cases/bulk scenario=dr9_memory_early timeout_us=5000 ;;
    long_dr3_evict_storm) dir=$out/cases/long/evict_storm timeout_us=200000 ;;
    long_*) dir=$out/cases/long/${name#long_} timeout_us=200000 ;;
  esac
}

# model and simulation, built once
failed=0
passed=0
build_ok=1
if ! make -C model BUILD="$build" > "$out/model_build.log" 2>&1 || [ ! -x "$model" ]; then
  echo "tb build: model failed, see $out/model_build.log"
  build_ok=0
fi

sources="rtl/core/fs_pkg.sv $(ls rtl/core/*.sv | grep -v '/fs_pkg.sv$') $(ls rtl/wrap/asic/*.sv) $(ls rtl/proto/*.sv)
  $(ls tb/sim/*.sv) tb/models/fs_rgmii_phy.sv tb/models/fs_sdram_model.sv tb/models/fs_usb_host.sv tb/top/tb_top.sv"
sim=$out/obj/tb_top
if [ $build_ok -eq 1 ] && [ "$names" != selftest ]; then
  start=$(date +%s)
  rm -rf "$out/obj"
  # -CFLAGS -O2 overrides the -Os that verilator puts first
  if verilator --binary --timing -j "$jobs" -O2 -CFLAGS -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb/top \
       ${TB_TRACE:+--trace -DTRACE} --top-module tb_top -Mdir "$out/obj" -o tb_top $sources \
       > "$out/build.log" 2>&1 && [ -x "$sim" ]; then
    echo "tb build: $(( $(date +%s) - start )) s"
  else
    grep -m 5 -E "%Error|error:" "$out/build.log"
    echo "tb build: FAILED, see $out/build.log"
    build_ok=0
  fi
fi

run_case() {
  local name=$1
  spec "$name"
  local dir_out=$out/$name
  rm -rf "$dir_out"
  mkdir -p "$dir_out"
  if [ ! -f "$dir/config.txt" ]; then
    echo "case directory $dir is missing" > "$dir_out/sim.log"
    echo 1 > "$dir_out/sim.status"
    return
  fi
  local status=0
  timeout 1800 "$sim" +case="$dir" +out="$dir_out" +scenario="$scenario" +timeout_us="$timeout_us" \
    ${TB_VCD:++vcd} > "$dir_out/sim.log" 2>&1 || status=$?
  echo "$status" > "$dir_out/sim.status"
}

# dr4 runs twice, and dr9 resets one domain in each of its runs
expanded=
for name in $names; do
  case $name in
    dr4_repeat) expanded="$expanded dr4_repeat dr4_repeat_load" ;;
    dr9_resets) expanded="$expanded dr9_resets_memory dr9_resets_memory_early dr9_resets_core dr9_resets_usb" ;;
    *) expanded="$expanded $name" ;;
  esac
done

if [ $build_ok -eq 1 ]; then
  for name in $expanded; do
    spec "$name"
    case $name in
      dr1_rx_reset) need_case evict_storm 2 "$dir" ;;
      dr3_evict_storm) need_case evict_storm 1 "$dir" ;;
      long_dr3_evict_storm) need_case evict_storm 32 "$dir" ;;
      long_*) need_case "${name#long_}" 32 "$dir" ;;
    esac >> "$out/cases.log" 2>&1
  done
  for name in $expanded; do
    [ "$name" = selftest ] && continue
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    run_case "$name" &
  done
  wait
fi

for name in $expanded; do
  if [ "$name" = selftest ]; then
    if [ $build_ok -eq 1 ] || [ -x "$model" ]; then
      python3 tb/top/selftest.py > "$out/selftest.log" 2>&1
      status=$?
    else
      status=1
    fi
    if [ $status -eq 0 ]; then
      echo "tb selftest: passed ($(tail -1 "$out/selftest.log"))"
      passed=$((passed + 1))
    else
      echo "tb selftest: FAILED, see $out/selftest.log"
      grep WRONG "$out/selftest.log" | head -5 | sed 's/^/  /'
      failed=$((failed + 1))
    fi
    continue
  fi
  spec "$name"
  dir_out=$out/$name
  if [ $build_ok -ne 1 ]; then
    verdict="FAIL not built"
  elif [ "$(cat "$dir_out/sim.status" 2>/dev/null)" != 0 ]; then
    reason=$(grep -E "time-out|Fatal|fatal|missing" "$dir_out/sim.log" | head -1)
    [ -n "$reason" ] || reason=$(grep -m 1 -E "ERROR|Error" "$dir_out/sim.log")
    verdict="FAIL simulation ended with status $(cat "$dir_out/sim.status" 2>/dev/null || echo none): \
$(echo "$reason" | sed 's/^ *//')"
  else
    verdict=$(python3 tb/top/compare.py "$dir" "$dir_out" --model "$model" ${against:+--against "$against"} 2>&1)
  fi
  echo "$verdict" > "$dir_out/verdict.txt"
  if [[ $verdict == PASS* ]]; then
    echo "tb $name: passed (${verdict#PASS })"
    passed=$((passed + 1))
  else
    echo "tb $name: FAILED"
    echo "$verdict" | head -4 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
