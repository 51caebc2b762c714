#!/bin/bash
# Runs a bench built with checks/merge_hold_probe.sv once for each line "NAME PLUSARGS" on stdin,
# four at a time, and adds up the probe's counts. A run fails when the bench fails or prints no
# counts, so a probe that was not bound cannot pass as a run that met no hold. With a folder of
# cases as the fourth argument, its cases are run too, ten to a run, with the engines and sinks
# answering at once and again with backpressure.
set -u
bench=$1 out=$2 period=$3 cases=${4:-}
mkdir -p "$out"

run_one() {
    # shellcheck disable=SC2086
    timeout 600 "$1" +verilator+seed+1 $4 +period_ns=$3 > "$2.log" 2>&1
    echo $? > "$2.rc"
}
export -f run_one

lines=$(grep -v '^ *$')
if [ -n "$cases" ]; then
    [ -d "$cases" ] || { echo "merge hold probe: no folder $cases"; exit 1; }
    group=0
    for list in $(ls "$cases" | paste -d, - - - - - - - - - - | sed 's/,*$//'); do
        lines+=$'\n'"cases_$group +test=nested +cases=$cases +case=$list +seed=1"
        lines+=$'\n'"cases_${group}_stalls +test=nested +cases=$cases +case=$list +seed=2 +probe_ref_stall=35"
        lines+=" +probe_dec_stall=50 +probe_gap=40 +probe_gap_longest=6 +probe_overlap=50 +probe_pause=50 +probe_words_ahead=1"
        group=$((group + 1))
    done
fi
lines=$(grep -v '^ *$' <<< "$lines")
[ -n "$lines" ] || { echo "merge hold probe: no runs given"; exit 1; }
while read -r name plusargs; do
    printf '%s\0%s\0%s\0%s\0' "$bench" "$out/$name" "$period" "$plusargs"
done <<< "$lines" | xargs -0 -n 4 -P 4 bash -c 'run_one "$@"' _

# COUNTS
printf '%-28s %5s %9s %9s %7s %7s %7s\n' run words held_word held_cost gap sets in_move
while read -r name plusargs; do
    log=$out/$name.log
    rc=$(cat "$out/$name.rc" 2>/dev/null || echo missing)
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^PROBE ' -e '^$' "$log" | tail -1)
    held=$(sed -n 's/^PROBE word_held \([0-9]*\) word_held_at_start [0-9]* cost_held \([0-9]*\) .*/\1 \2/p' "$log")
    first=$(sed -n 's/^PROBE first_words \([0-9]*\) gap_minimum \([0-9]*\) .*/\1 \2/p' "$log")
    sets=$(sed -n 's/^PROBE sets \([0-9]*\) sets_in_border \([0-9]*\) .*/\1 \2/p' "$log")
    if [ "$rc" != 0 ] || grep -q 'BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ] \
        || [ -z "$held" ] || [ -z "$first" ] || [ -z "$sets" ]; then
        echo "$name: FAIL: $(grep -m1 'BENCH FAIL' "$log" || echo "exit $rc, last line: $last, counts: ${held:-none}")"
        continue
    fi
    read -r words gap <<< "$first"
    read -r word_held cost_held <<< "$held"
    read -r set_count in_move <<< "$sets"
    printf '%-28s %5s %9s %9s %7s %7s %7s\n' "$name" "$words" "$word_held" "$cost_held" "$gap" "$set_count" "$in_move"
done <<< "$lines" | tee "$out/counts.txt"

# TOTALS
status=0
grep -q ': FAIL' "$out/counts.txt" && status=1
awk '$2 != "FAIL:" { runs++; words += $2; word += $3; cost += $4; sets += $6; moving += $7
        if (gap == "" || $5 < gap) gap = $5 }
     END { printf "merge hold probe: %d runs, %d first words, %d held word cycles, %d held cost cycles, closest first word %d cycles after a hold, %d sets, %d of them during a border move\n",
           runs, words, word, cost, gap, sets, moving }' "$out/counts.txt"
exit $status
