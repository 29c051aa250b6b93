#!/usr/bin/env bash
# usage: run.sh   or   run.sh --mutants
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}
build=$(cd "$build" 2>/dev/null && pwd || echo "$root/build")/engine
here=$root/tb/unit/engine

for tool in verilator iverilog vvp python3 make g++; do
  command -v $tool > /dev/null || { echo "run.sh: $tool not found"; echo "0 passed, 1 failed"; exit 2; }
done

scenarios=(bulk reorder loss overlap setconflict slotpressure finrst wrap minframes nontcp idle striped holes restart)

sources() {
  local rtl=$1
  echo "$rtl/core/fs_pkg.sv $root/rtl/wrap/asic/fs_sram_dp.sv $rtl/core/fs_counter_bank.sv"
  echo "$rtl/core/fs_secded.sv $rtl/core/fs_flow_table.sv $rtl/core/fs_engine_queue.sv"
  echo "$rtl/core/fs_engine_close_queue.sv $rtl/core/fs_engine.sv"
}

compile() {
  local rtl=$1 top=$2 obj=$3
  mkdir -p "$obj"
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -I"$here" --top-module "$top" \
    -Mdir "$obj" $(sources "$rtl") "$here/$top.sv" > "$obj/build.log" 2>&1 \
    || { tail -30 "$obj/build.log"; return 1; }
}

# model and generator
make -C "$root/model" BUILD="$(dirname "$build")" all > "$build.model.log" 2>&1 \
  || { tail -20 "$build.model.log"; echo "0 passed, 1 failed"; exit 1; }
model=$(dirname "$build")/model/fs_model
gen=$(dirname "$build")/model/fs_gen

passed=0
failed=0
result() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); echo "pass: $2"; else failed=$((failed + 1)); echo "FAIL: $2"; fi
}

if [ "${1:-}" != "--mutants" ]; then
  for top in tb_secded tb_engine; do
    if compile "$root/rtl" $top "$build/$top" && timeout 600 "$build/$top/V$top" > "$build/$top.log" 2>&1 \
       && grep -q "^PASS $top" "$build/$top.log"; then
      result 0 "$(grep "^PASS" "$build/$top.log")"
    else
      grep -E "ERROR|FAIL" "$build/$top.log" 2>/dev/null | head -10
      result 1 "$top"
    fi
  done
  # four-state run, no unknown output after reset
  mkdir -p "$build/icarus"
  if iverilog -g2012 -o "$build/icarus/tb_engine_x.vvp" $(sources "$root/rtl") "$here/tb_engine_x.sv" \
       > "$build/icarus/build.log" 2>&1 && timeout 600 vvp "$build/icarus/tb_engine_x.vvp" > "$build/tb_engine_x.log" 2>&1 \
     && grep -q "^PASS tb_engine_x" "$build/tb_engine_x.log"; then
    result 0 "$(grep "^PASS" "$build/tb_engine_x.log")"
  else
    grep -E "error|FAIL" "$build/icarus/build.log" "$build/tb_engine_x.log" 2>/dev/null | head -10
    result 1 "tb_engine_x"
  fi
  if compile "$root/rtl" tb_engine_model "$build/tb_engine_model"; then
    for scenario in "${scenarios[@]}"; do
      line=$(timeout 600 python3 "$here/run_model.py" --sim "$build/tb_engine_model/Vtb_engine_model" \
               --model "$model" --gen "$gen" --work "$build/cases" --seed 1 "$scenario" 2>&1 | tail -1)
      case $line in PASS*) result 0 "$line" ;; *) echo "$line"; result 1 "model $scenario" ;; esac
    done
    # movers and dma nearly stopped, so that the queue room decides every accept
    for scenario in slotpressure idle; do
      line=$(timeout 600 python3 "$here/run_model.py" --sim "$build/tb_engine_model/Vtb_engine_model" \
               --model "$model" --gen "$gen" --work "$build/squeezed" --seed 2 --squeeze 4 "$scenario" 2>&1 | tail -1)
      case $line in PASS*) result 0 "$line (squeezed)" ;; *) echo "$line"; result 1 "model $scenario squeezed" ;; esac
    done
  else
    result 1 "tb_engine_model build"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
fi

# each mutant breaks one rule and must make a testbench fail
mutants=(
  "victim_slot <= age_order\[0\];|victim_slot <= age_order[1];|victim is not the oldest slot"
  "reached = 14'(ist\[i\]) <= w_stop\[w\];|reached = 14'(ist[i]) < w_stop[w];|island touching the new end not joined"
  "? !a_way : w_repl;|? a_way : w_repl;|replacement bit names the way just used"
  "dist_freed < dist_free);|dist_freed > dist_free);|freed slot loses to a farther free slot"
  "!rss_host_wr \&\& !rss_kept\[rss_fill\[3:0\]\];|!rss_host_wr;|rss word written during the load is overwritten"
)
for m in "${mutants[@]}"; do
  IFS='|' read -r pattern replacement label <<< "$m"
  copy=$build/mutant/rtl
  rm -rf "$copy"; mkdir -p "$copy"; cp -r "$root/rtl/core" "$copy/"
  sed -i "s|$pattern|$replacement|" "$copy/core/fs_engine.sv"
  if cmp -s "$copy/core/fs_engine.sv" "$root/rtl/core/fs_engine.sv"; then
    result 1 "mutant '$label' not applied"; continue
  fi
  caught=0
  if compile "$copy" tb_engine "$build/mutant/tb_engine"; then
    timeout 600 "$build/mutant/tb_engine/Vtb_engine" > "$build/mutant/tb_engine.log" 2>&1
    grep -q "^PASS tb_engine" "$build/mutant/tb_engine.log" || caught=1
  fi
  if [ $caught -eq 0 ] && compile "$copy" tb_engine_model "$build/mutant/tb_engine_model"; then
    for scenario in "${scenarios[@]}"; do
      timeout 600 python3 "$here/run_model.py" --sim "$build/mutant/tb_engine_model/Vtb_engine_model" \
        --model "$model" --gen "$gen" --work "$build/mutant/cases" --seed 1 "$scenario" > /dev/null 2>&1 \
        || { caught=1; break; }
    done
  fi
  if [ $caught -eq 1 ]; then result 0 "mutant '$label' caught"; else result 1 "mutant '$label' NOT caught"; fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
