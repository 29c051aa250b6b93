#!/usr/bin/env bash
# usage: run.sh [--planted]
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
build=$(realpath -m "${BUILD:-build}")
out=$build/fourstate
name=${FOURSTATE_CASE:-slotpressure}
mkdir -p "$out"

fail() {
  echo "fourstate: FAILED, $1"
  exit 1
}

for tool in yosys yosys-config iverilog vvp verilator python3 sort awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# elaborated fs_top with the asic wrappers, as the top-level testbench has it,
# flattened but not optimized, so that every register keeps its unknown start
# value and every port its name. A second elaboration keeps the hierarchy,
# which gives the watch list its unit ports
elaborate() {
  local rtl=$1 dir=$2
  mkdir -p "$dir"
  python3 flow/blackboxes.py "$dir/blackboxes.sv" 'rtl/proto/*.sv' 'rtl/wrap/fpga/*.sv' > /dev/null || return 1
  {
    echo "$rtl/core/fs_pkg.sv"
    ls "$rtl"/core/*.sv | grep -v fs_pkg.sv
    ls "$rtl"/wrap/asic/*.sv "$rtl"/proto/*.sv
  } > "$dir/files.f"
  yosys -q -l "$dir/yosys.log" -p "
    read_slang $dir/blackboxes.sv -f $dir/files.f --top fs_top
    hierarchy -check -top fs_top
    proc
    flatten
    bwmuxmap
    memory_collect
    write_json $dir/fs_top.json
  " > /dev/null || return 1
  yosys -q -l "$dir/hierarchy.log" -p "
    read_slang --keep-hierarchy $dir/blackboxes.sv -f $dir/files.f --top fs_top
    hierarchy -check -top fs_top
    write_json $dir/hierarchy.json
  " > /dev/null || return 1
  python3 tb/netlist/prepare.py "$dir/fs_top.json" "$dir/fs_top_sim.json" > "$dir/prepare.log" || return 1
  yosys -q -p "read_json $dir/fs_top_sim.json; write_verilog -noattr $dir/fs_top.v" > /dev/null || return 1
  python3 tb/fourstate/watch.py "$dir/fs_top.json" "$dir/hierarchy.json" tb/fourstate/control_signals.txt \
    "$dir/watch.svh" || return 1
  iverilog -g2012 -I"$dir" -o "$dir/tb_fourstate.vvp" -s tb_fourstate "$dir/fs_top.v" \
    $(ls tb/sim/*.sv | grep -v EHXPLLL) tb/fourstate/EHXPLLL.sv tb/fourstate/tb_fourstate.sv > "$dir/iverilog.log" 2>&1 || { grep -m 5 error "$dir/iverilog.log"; return 1; }
}

replay() {
  local dir=$1
  timeout "${FOURSTATE_TIMEOUT:-3600}" vvp -n "$dir/tb_fourstate.vvp" +inputs="$out/inputs.txt" \
    +outputs0="$out/outputs12.txt" +outputs1="$out/outputs13.txt" +host="$out/host_bytes.txt" \
    +received="$out/received.txt" > "$dir/sim.log" 2>&1
  grep -E "^tb_fourstate: (PASS|FAIL)" "$dir/sim.log" | tail -1
}

# two-state run of the case with its pins recorded
bash tb/netlist/reference.sh "$name" || fail "no reference run"
pins=$build/reference/$name/pins.txt
[ -s "$pins" ] || fail "$pins is missing"
sort -s -n -k1,1 "$pins" > "$out/pins_sorted.txt"
python3 tb/fourstate/host_bytes.py "$out/pins_sorted.txt" "$out/host_bytes.txt" "$out/received.txt" \
  || fail "no host bytes"
rm -f "$out/inputs.txt" "$out/outputs12.txt" "$out/outputs13.txt"
awk -v dir="$out" '
  $2 == 12 { print > (dir "/outputs12.txt"); next }
  $2 == 13 { print > (dir "/outputs13.txt"); next }
  $2 == 16 || $2 == 17 { next }
  { print > (dir "/inputs.txt") }' "$out/pins_sorted.txt"
echo "fourstate: $(wc -l < "$out/inputs.txt") input changes recorded"

if [ "${1:-}" = --planted ]; then
  # a copy of the trace unit whose state register has lost its reset
  copy=$out/planted/rtl
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl/core rtl/wrap rtl/proto "$copy/"
  sed -i '/if (!rst_n) begin/,/end else begin/{/^      state         <= IDLE;$/d}' "$copy/proto/fs_trace.sv"
  cmp -s "$copy/proto/fs_trace.sv" rtl/proto/fs_trace.sv && fail "the planted change did not apply"
  elaborate "$copy" "$out/planted" || fail "planted copy does not build"
  verdict=$(replay "$out/planted")
  found=$(grep -E "^tb_fourstate: unknown from .*: u_trace\.state " "$out/planted/sim.log")
  case $verdict in
    *FAIL*) [ -n "$found" ] || fail "the planted register is not among the unknown signals: $verdict" ;;
    *) fail "planted unreset state register not caught: ${verdict:-no verdict, see $out/planted/sim.log}" ;;
  esac
  echo "fourstate planted: caught, ${found#tb_fourstate: }"
  exit 0
fi

start=$(date +%s)
elaborate "$root/rtl" "$out/design" || fail "elaboration or compile, see $out/design"
echo "fourstate: $(tail -1 "$out/design/prepare.log" | cut -d, -f1), built in $(( $(date +%s) - start )) s"
start=$(date +%s)
verdict=$(replay "$out/design")
grep -E "UNKNOWN|MISMATCH" "$out/design/sim.log" | head -20
case $verdict in
  *PASS*) echo "fourstate $name: passed (${verdict#tb_fourstate: PASS }) in $(( $(date +%s) - start )) s" ;;
  *) fail "${verdict:-no verdict, see $out/design/sim.log}" ;;
esac
