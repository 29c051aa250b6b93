#!/usr/bin/env bash
# usage: run.sh   or   run.sh --mutants
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/rx_port

for tool in verilator iverilog vvp make python3; do
  command -v $tool > /dev/null || { echo "run.sh: $tool not found"; exit 2; }
done

if [ "${1:-}" = "--mutants" ]; then
  python3 "$here/mutants.py"
  exit $?
fi

make -C "$here" xcheck test
