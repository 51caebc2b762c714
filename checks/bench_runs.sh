#!/bin/bash
# Runs a built bench once for each line "NAME PLUSARGS" on stdin and judges each run as sign-off
# does: exit 0, no BENCH FAIL, and BENCH PASS as the last line of its own.
set -u
bench=$1 out=$2 period=$3 level=$4
status=0
runs=0
while read -r name plusargs; do
    [ -n "$name" ] || continue
    runs=$((runs + 1))
    log=$out/$name.log
    # shellcheck disable=SC2086
    timeout 600 "$bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1
    rc=$?
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -1)
    if [ $rc -ne 0 ] || grep -q 'BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ]; then
        echo "$level $name: FAIL: $(grep -m1 'BENCH FAIL' "$log" || echo "exit $rc, last line: $last")"
        status=1
    else
        echo "$level $name: pass, $(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1 s/p' "$log")"
    fi
done
if [ $runs -eq 0 ]; then
    echo "$level: no runs given"
    exit 1
fi
exit $status
