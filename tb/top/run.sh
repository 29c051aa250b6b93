#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
build=$(realpath -m "${BUILD:-build}")
out=$build/tb
wrap=asic
# line coverage build, with the fpga side of the wrappers as synthesized
if [ -n "${TB_COVERAGE:-}" ]; then
  out=$build/coverage/tb
  wrap=fpga
fi
# receive ports as synthesized by tb/netlist/rx_port.sh, the rest as rtl
proto=$(ls rtl/proto/*.sv)
if [ -n "${TB_RX_NETLIST:-}" ]; then
  [ -z "${TB_COVERAGE:-}" ] || { echo "tb: TB_RX_NETLIST and TB_COVERAGE cannot be combined" >&2; exit 2; }
  out=$build/rx_netlist/tb
  proto="$(ls rtl/proto/*.sv | grep -v '/fs_rx_port.sv$') $TB_RX_NETLIST/cells.v $TB_RX_NETLIST/fs_rx_port.v"
fi
model=$build/model/fs_model
jobs=${JOBS:-$(nproc)}
mkdir -p "$out"

usage() {
  echo "usage: tb/top/run.sh short|long|all|rate|selftest|<case>..." >&2
  exit 2
}
[ $# -gt 0 ] || usage

short="selftest trace_wrap bulk reorder loss overlap setconflict slotpressure finrst wrap minframes nontcp badfcs idle striped
  holes dr1_rx_reset dr2_clock_loss dr3_evict_storm dr4_repeat dr9_resets core_reset_read resets_rx clock_loss_ports mdio restart ecc
  hash_key_write bench registers retransmit pool_exhaustion"
long="long_bulk long_reorder long_loss long_overlap long_slotpressure long_minframes long_badfcs long_striped
  long_holes long_dr3_evict_storm long_trace_captures long_trace_edges"
rate="$long rate_minframes rate_maxframes rate_maxframes_hostread rate_granules rate_overlap dr4_memory"
case $1 in
  short) names=$short ;;
  long) names=$long ;;
  rate) names=$rate ;;
  all) names="$long $short" ;;
  *) names="$*" ;;
esac

# generated traffic
need_case() {
  local scenario=$1 scale=$2 dir=$3
  rm -rf "$dir"
  case $scenario in
    evict_storm | trace_storm | pool_exhaustion | quiet) python3 tb/top/make_case.py "$scenario" 1 "$dir" --scale "$scale" ;;
    *) "$build/model/fs_gen" "$scenario" 1 "$dir" --scale "$scale" ;;
  esac
}

# name to case directory, scenario plusarg, time-out, earlier run to match,
# rate checks and the run that the rate checks compare with
spec() {
  local name=$1
  dir=$root/tests/cases/$name scenario=plain timeout_us=8000 against= checks= pair= extra=
  case $name in
    ecc) scenario=ecc ;;
    registers) dir=$root/tests/cases/bulk scenario=registers ;;
    dr1_rx_reset) dir=$out/cases/evict_storm_2 scenario=dr1_rx_reset timeout_us=10000 ;;
    dr2_clock_loss) dir=$root/tests/cases/bulk scenario=dr2_clock_loss timeout_us=10000 ;;
    dr3_evict_storm) dir=$out/cases/evict_storm ;;
    pool_exhaustion) dir=$out/cases/pool_exhaustion ;;
    dr4_repeat) dir=$root/tests/cases/slotpressure scenario=dr4_base ;;
    dr4_repeat_load) dir=$root/tests/cases/slotpressure scenario=dr4_load against=$out/dr4_repeat ;;
    dr9_resets_memory) dir=$root/tests/cases/bulk scenario=dr9_memory timeout_us=10000 ;;
    dr9_resets_core) dir=$root/tests/cases/bulk scenario=dr9_core timeout_us=10000 ;;
    dr9_resets_usb) dir=$root/tests/cases/bulk scenario=dr9_usb timeout_us=10000 ;;
    dr9_resets_memory_early) dir=$root/tests/cases/bulk scenario=dr9_memory_early timeout_us=5000 ;;
    trace_wrap) dir=$out/cases/evict_storm_2 scenario=trace_wrap timeout_us=8000 ;;
    long_trace_captures) dir=$out/cases/long/trace_storm_64 scenario=trace_captures timeout_us=40000 ;;
    long_trace_edges) dir=$out/cases/long/trace_storm_64 scenario=trace_edges timeout_us=40000 ;;
    resets_rx[0-3]) dir=$out/cases/minframes_4 scenario=port_reset timeout_us=4000
      extra="+reset_port=${name#resets_rx} +reset_at_us=$(( 40 + 30 * ${name#resets_rx} ))" ;;
    clock_loss_ports) dir=$out/cases/bulk_2 scenario=clock_loss timeout_us=10000 ;;
    mdio) dir=$root/tests/cases/bulk scenario=mdio timeout_us=10000 ;;
    hash_key_write) dir=$root/tests/cases/bulk scenario=key_write ;;
    bench) dir=$root/tests/cases/bulk scenario=bench ;;
    core_reset_read) dir=$out/cases/quiet scenario=core_reset_read timeout_us=12000 ;;
    long_dr3_evict_storm) dir=$out/cases/long/evict_storm timeout_us=200000 ;;
    long_*) dir=$out/cases/long/${name#long_} timeout_us=200000 ;;
    rate_minframes) dir=$out/cases/rate/minframes scenario=rate timeout_us=30000 checks="steady drops wrap balance" ;;
    rate_maxframes) dir=$out/cases/rate/maxframes scenario=rate timeout_us=30000 checks="steady drops payload" ;;
    rate_maxframes_hostread) dir=$out/cases/rate/maxframes scenario=rate_hostread timeout_us=30000
      checks="steady drops payload hostread" ;;
    rate_granules) dir=$out/cases/rate/granules scenario=rate timeout_us=30000 checks="steady drops payload balance" ;;
    rate_overlap) dir=$out/cases/rate/overlap scenario=rate timeout_us=30000 checks="steady drops" ;;
    dr4_memory_base) dir=$root/tests/cases/slotpressure scenario=dr4_base ;;
    dr4_memory_slow) dir=$root/tests/cases/slotpressure scenario=dr4_stall checks=differ pair=$out/dr4_memory_base ;;
  esac
}

# model and simulation, built once
failed=0
passed=0
missed=0
build_ok=1
if ! make -C model BUILD="$build" > "$out/model_build.log" 2>&1 || [ ! -x "$model" ]; then
  echo "tb build: model failed, see $out/model_build.log"
  build_ok=0
fi

sources="rtl/core/fs_pkg.sv $(ls rtl/core/*.sv | grep -v '/fs_pkg.sv$') $(ls rtl/wrap/$wrap/*.sv) $proto
  $(ls tb/sim/*.sv) tb/models/fs_rgmii_phy.sv tb/models/fs_sdram_model.sv tb/models/fs_usb_host.sv tb/models/fs_mdio_phy.sv
  tb/top/fs_reset_checker.sv tb/top/tb_top.sv"
sim=$out/obj/tb_top
if [ $build_ok -eq 1 ] && [ "$names" != selftest ]; then
  start=$(date +%s)
  rm -rf "$out/obj"
  # -CFLAGS -O2 overrides the -Os that verilator puts first
  if verilator --binary --timing -j "$jobs" -O2 -CFLAGS -O2 --timescale 1ns/1ps -Itb/top -Wno-fatal -Wno-lint -Wno-style \
       ${TB_TRACE:+--trace-fst -DTRACE tb/top/trace.vlt} ${TB_COVERAGE:+--coverage-line} \
       ${TB_RX_NETLIST:+-DRX_NETLIST -Werror-USERFATAL} --top-module tb_top -Mdir "$out/obj" -o tb_top $sources \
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
  local timeline=
  case " ${TB_TIMELINE:-} " in *" $name "*|*" all "*) timeline=+timeline ;; esac
  timeout 1800 "$sim" +case="$dir" +out="$dir_out" +scenario="$scenario" +timeout_us="$timeout_us" \
    $extra $timeline ${TB_TRACE:++dump} ${TB_COVERAGE:++verilator+coverage+file+$dir_out/coverage.dat} \
    > "$dir_out/sim.log" 2>&1 || status=$?
  echo "$status" > "$dir_out/sim.status"
}

# dr4 runs twice, and dr9 resets one domain in each of its runs
expanded=
for name in $names; do
  case $name in
    dr4_repeat) expanded="$expanded dr4_repeat dr4_repeat_load" ;;
    dr4_memory) expanded="$expanded dr4_memory_base dr4_memory_slow" ;;
    dr9_resets) expanded="$expanded dr9_resets_memory dr9_resets_memory_early dr9_resets_core dr9_resets_usb" ;;
    resets_rx) expanded="$expanded resets_rx0 resets_rx1 resets_rx2 resets_rx3" ;;
    *) expanded="$expanded $name" ;;
  esac
done
[ "$1" = rate ] && echo $expanded > "$out/rate_cases.txt"
# the cases and commit of a coverage run, for its report
if [ -n "${TB_COVERAGE:-}" ]; then
  echo $expanded > "$out/coverage_cases.txt"
  commit=$(git rev-parse --short HEAD 2> /dev/null) && [ -n "$(git status --porcelain --untracked-files=no)" ] &&
    commit="$commit+changes"
  echo "$commit" > "$out/commit.txt"
fi

if [ $build_ok -eq 1 ]; then
  generated=
  for name in $expanded; do
    spec "$name"
    [[ " $generated " == *" $dir "* ]] && continue
    generated="$generated $dir"
    case $name in
      dr1_rx_reset) need_case evict_storm 2 "$dir" ;;
      resets_rx*) need_case minframes 4 "$dir" ;;
      clock_loss_ports) need_case bulk 2 "$dir" ;;
      dr3_evict_storm) need_case evict_storm 1 "$dir" ;;
      pool_exhaustion) need_case pool_exhaustion 1 "$dir" ;;
      core_reset_read) need_case quiet 1 "$dir" ;;
      trace_wrap) need_case evict_storm 2 "$dir" ;;
      long_dr3_evict_storm) need_case evict_storm 32 "$dir" ;;
      long_trace_captures | long_trace_edges) need_case trace_storm 64 "$dir" ;;
      long_*) need_case "${name#long_}" 32 "$dir" ;;
      rate_*) need_case "rate_$(basename "$dir")" 32 "$dir" ;;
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
  mkdir -p "$dir_out"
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
  if [[ $verdict == PASS* || $verdict == MISS* ]] && [ -n "$checks" ]; then
    extra=$(python3 tb/top/rate_check.py "$dir" "$dir_out" --checks "$checks" ${pair:+--pair "$pair"} 2>&1)
    if [[ $extra == PASS* ]]; then verdict="$verdict, ${extra#PASS }"; else verdict=$extra; fi
  fi
  echo "$verdict" > "$dir_out/verdict.txt"
  if [[ $verdict == PASS* ]]; then
    echo "tb $name: passed (${verdict#PASS })"
    passed=$((passed + 1))
  elif [[ $verdict == MISS* ]]; then
    echo "tb $name: expected miss (${verdict#MISS })"
    missed=$((missed + 1))
  else
    echo "tb $name: FAILED"
    echo "$verdict" | head -4 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

# an expected miss is neither a pass nor a failure
[ "$missed" -eq 0 ] || echo "tb expected misses: $missed, each listed in tb/top/latency_misses.txt"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
