#!/bin/sh
# Runs the Murphi models with rumur. Every model must pass, and every planted
# fault must be caught, or the script exits non-zero.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_OUT:-$here/../build/murphi}
limit=${MURPHI_LIMIT:-300}
threads=${MURPHI_THREADS:-0}
mkdir -p "$out" || exit 1

for tool in rumur cc timeout; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

failures=0

# name, model, expected result (pass or the error text), then sed edits
check() {
    name=$1 model=$2 expect=$3
    shift 3
    src=$out/$name.m
    cp "$here/$model" "$src" || { echo "FAIL $name: no model"; failures=$((failures + 1)); return; }
    for edit in "$@"; do
        cp "$src" "$src.before"
        sed -i "$edit" "$src"
        if cmp -s "$src" "$src.before"; then
            echo "FAIL $name: edit '$edit' changed nothing"
            failures=$((failures + 1)); return
        fi
    done
    rm -f "$src.before"

    rumur --quiet --threads "$threads" --value-type int32_t \
        --deadlock-detection stuck --counterexample-trace full \
        --output "$out/$name.c" "$src" > "$out/$name.gen.log" 2>&1 &&
    cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1 || {
        echo "FAIL $name: does not build, see $out/$name.gen.log"
        failures=$((failures + 1)); return; }

    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ $rc -eq 124 ]; then
        echo "FAIL $name: time-out after ${limit} s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ $rc -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
            echo "pass $name: $summary (${seconds} s)"
        else
            echo "FAIL $name: $(grep -m1 -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
            failures=$((failures + 1))
        fi
    else
        if [ $rc -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
            echo "caught $name: $expect (${seconds} s)"
        else
            echo "FAIL $name: expected \"$expect\", exit $rc"
            failures=$((failures + 1))
        fi
    fi
}

# ownership, pending rows and publication
check ownership ownership.m pass
check ownership_resets ownership.m pass \
    's/CORE_RESETS: 0;/CORE_RESETS: 1;/' 's/MEMORY_RESETS: 0;/MEMORY_RESETS: 1;/' \
    's/OPENS: 3;/OPENS: 2;/'
check ownership_queues ownership.m pass \
    's/MOVER_DEPTH: 1;/MOVER_DEPTH: 2;/' 's/OPENS: 3;/OPENS: 2;/'

# without its wait the decision still never meets a ready flush of its own slot
check decision_unguarded ownership.m pass 's/FAULT: 0;/FAULT: 8;/'

# engine pipeline, as planned and overlapped without forwarding
check pipeline pipeline.m pass
check pipeline_overlap pipeline.m 'pipeline decision differs from the sequential reference' \
    's/WRITE_BACK: 6;/WRITE_BACK: 7;/'

# planted faults, each must be caught
check fault_buffer_gen ownership.m 'a writer owns its buffer' 's/FAULT: 0;/FAULT: 1;/'
check fault_page_table ownership.m 'bytes of one page copied into another page' 's/FAULT: 0;/FAULT: 2;/'
check fault_discard ownership.m 'page memory written while the page is not owned' \
    's/FAULT: 0;/FAULT: 3;/'
check fault_entry_early ownership.m 'ring entry ahead of its page' 's/FAULT: 0;/FAULT: 4;/'
check fault_consumer ownership.m 'consumer read a stale or cleared entry' 's/FAULT: 0;/FAULT: 5;/'
check fault_ack_epoch ownership.m 'acknowledgement' \
    's/FAULT: 0;/FAULT: 6;/' 's/CORE_RESETS: 0;/CORE_RESETS: 1;/'
check fault_close_depth ownership.m 'slot generation wraps onto a generation in flight' \
    's/GENS: 4;/GENS: 2;/' 's/PAGES: 2;/PAGES: 3;/'
check fault_flush_copy ownership.m 'buffer released while it is being copied' 's/FAULT: 0;/FAULT: 7;/'
check fault_settle_early ownership.m 'completion decided while a flush of its own slot is ready' \
    's/FAULT: 0;/FAULT: 9;/'

if [ $failures -ne 0 ]; then
    echo "$failures check(s) failed"
    exit 1
fi
echo "all checks passed"
