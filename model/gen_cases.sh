#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build}
seed=1
scenarios="bulk reorder loss overlap setconflict slotpressure finrst wrap minframes nontcp badfcs idle striped holes restart ecc"
out=${1:-$here/../tests/cases}

make -s -C "$here" BUILD="$build"

for scenario in $scenarios; do
    rm -rf "$out/$scenario"
    "$build/model/fs_gen" "$scenario" "$seed" "$out/$scenario"
done
