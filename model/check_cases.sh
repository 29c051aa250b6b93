#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build}
cases=$here/../tests/cases
work=$build/model/check

rm -rf "$work"
mkdir -p "$work"
BUILD=$build "$here/gen_cases.sh" "$work/cases"

status=0
for dir in "$work"/cases/*/; do
    name=$(basename "$dir")
    if ! diff -r "$cases/$name" "$dir" > "$work/$name.diff"; then
        echo "check_cases: committed case $name differs from fs_gen output, see $work/$name.diff"
        status=1
    fi
done

count=0
for dir in "$work"/cases/*/; do
    name=$(basename "$dir")
    count=$((count + 1))
    if ! "$build/model/fs_model" schedule "$dir" "$work/$name.accept.txt" ||
       ! "$build/model/fs_model" run "$dir" "$work/$name.accept.txt" "$work/$name"; then
        echo "check_cases: $name failed"
        status=1
        continue
    fi
    if ! python3 "$here/check_pages.py" "$dir" "$work/$name" > "$work/$name.pages"; then
        cat "$work/$name.pages"
        status=1
    fi
    for file in trace.txt entries.txt summary.txt; do
        if [ ! -s "$work/$name/$file" ]; then
            echo "check_cases: $name has an empty $file"
            status=1
        fi
    done
done

if [ "$count" -lt 14 ]; then
    echo "check_cases: only $count cases generated"
    status=1
fi
[ "$status" -eq 0 ] && echo "check_cases: $count cases pass"
exit "$status"
