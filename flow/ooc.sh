#!/usr/bin/env bash
set -uo pipefail
BUILD=${BUILD:-build}
root=$BUILD/ooc
mkdir -p "$root"
files=(rtl/core/fs_pkg.sv $(ls rtl/core/*.sv | grep -v fs_pkg.sv) rtl/wrap/fpga/*.sv rtl/proto/*.sv)

run_unit() {
  local unit=$1; shift
  local out=$root/$unit
  local models=()
  local seed=1
  mkdir -p "$out"
  : > "$out/clocks.lpf"
  for pair in "$@"; do
    case $pair in
      # pad-bound i/o cells become their simulation models, so the unit can stand without pads
      sim:*) for cell in $(echo "${pair#sim:}" | tr , ' '); do models+=("tb/sim/$cell.sv"); done ;;
      seed:*) seed=${pair#seed:} ;;
      *) echo "FREQUENCY NET \"${pair%%:*}\" ${pair##*:} MHZ;" >> "$out/clocks.lpf" ;;
    esac
  done
  local exclude=$(basename -a "${models[@]}" 2>/dev/null | sed 's/\.sv$//' | paste -sd, -)
  python3 flow/blackboxes.py "$out/ecp5_blackboxes.sv" 'rtl/proto/*.sv' 'rtl/wrap/fpga/*.sv' "--exclude=$exclude" > /dev/null
  # out of context a unit has no pads, so its I/O-cell registers stay in the fabric
  yosys -q -l "$out/yosys.log" -p "
    read_slang $out/ecp5_blackboxes.sv ${models[*]} ${files[*]} --top $unit
    synth_ecp5 -top $unit -nowidelut
    setattr -unset syn_useioff t:TRELLIS_FF
    write_json $out/$unit.json
    tee -q -o $out/stat.txt stat
  " > /dev/null 2>&1 || { echo "$unit: synthesis failed"; return 1; }
  # a placement that does not settle within the limit fails the unit
  timeout "${OOC_LIMIT:-1800}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$out/$unit.json" --lpf "$out/clocks.lpf" --lpf-allow-unconstrained --placer static --seed "$seed" \
    --threads 1 --report "$out/report.json" --log "$out/nextpnr.log" > /dev/null 2>&1
  if [ $? -eq 124 ]; then
    echo "== $unit"
    echo "$unit: place and route stopped after ${OOC_LIMIT:-1800} s on seed $seed"
    return 1
  fi
  python3 scripts/pnr_summary.py "$out" > "$out/summary.txt" 2>&1
  local verdict=$?
  echo "== $unit"
  grep -E "TRELLIS_COMB|DP16KD|MHz" "$out/summary.txt"
  return $verdict
}

pids=()
while read -r unit clocks; do
  [[ -z "$unit" || "$unit" == \#* ]] && continue
  run_unit "$unit" $clocks > "$root/$unit.out" 2>&1 &
  pids+=($!)
done < flow/ooc_units.txt
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
cat "$root"/*.out
exit $status
