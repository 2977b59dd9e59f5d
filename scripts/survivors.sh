#!/usr/bin/env bash
# Port traces of the mutant copies against the design's: survivors.sh FOLDER "RUNS" "MUTANTS" CONTROL
set -uo pipefail
folder=$1
runs=$2
mutants=$3
control=$4
status=0
run_count=$(echo $runs | wc -w)

fail() {
    echo "survivors: $*"
    status=1
}

# A run counts only when its trace reached the closing line that the wrapper writes at the end
finished() {
    [ -f "$folder/$1/$2.status" ] && tail -n 1 "$folder/$1/$2.trace" 2>/dev/null | grep -q '^end '
}

bench_result() {
    if grep -q '^BENCH PASS' "$folder/$1/$2.log" && [ "$(cat "$folder/$1/$2.status")" = 0 ]; then
        echo PASS
    elif grep -q '^BENCH FAIL' "$folder/$1/$2.log"; then
        echo FAIL
    else
        echo "ended without a result"
    fi
}

# Where a copy's trace leaves the design's: a change of port values, or the end of one run before the
# other's next change
line_time() {
    sed -n "$1p" "$2" | sed 's/^end //; s/ ps.*//'
}

first_difference() {
    local line design_time copy_time
    line=$(cmp "$folder/design/$2.trace" "$folder/$1/$2.trace" 2>&1 | sed -n 's/.* line \([0-9]*\)$/\1/p')
    design_time=$(line_time "$line" "$folder/design/$2.trace")
    copy_time=$(line_time "$line" "$folder/$1/$2.trace")
    if sed -n "${line}p" "$folder/$1/$2.trace" | grep -q '^end '; then
        echo "run ends at $copy_time ps (line $line)"
    elif sed -n "${line}p" "$folder/design/$2.trace" | grep -q '^end '; then
        echo "run goes on past $design_time ps (line $line)"
    else
        echo "ports differ at $((design_time < copy_time ? design_time : copy_time)) ps (line $line)"
    fi
}

[ "$run_count" -gt 0 ] || fail "no bench runs given"
[ -n "$mutants" ] || fail "no mutants given"
[ -n "$control" ] || fail "no control mutant given"

# Design
clk_total=0
cfg_total=0
for run in $runs; do
    if ! finished design "$run"; then
        fail "design $run did not run to the end, see $folder/design/$run.log"
        continue
    fi
    result=$(bench_result design "$run")
    counts=$(tail -n 1 "$folder/design/$run.trace" | sed 's/^end [0-9]* ps, //')
    echo "survivors: design $run bench $result, $counts"
    [ "$result" = PASS ] || fail "design $run does not pass the bench"
    clk_total=$((clk_total + $(echo "$counts" | sed 's/ clk cycles.*//')))
    cfg_total=$((cfg_total + $(echo "$counts" | sed 's/.*, \([0-9]*\) clk_cfg cycles.*/\1/')))
done

# Survivors, which must give the design's trace in every run
for mutant in $mutants; do
    same=0
    for run in $runs; do
        if ! finished "$mutant" "$run" || ! finished design "$run"; then
            fail "$mutant $run did not run to the end, see $folder/$mutant/$run.log"
            continue
        fi
        result=$(bench_result "$mutant" "$run")
        if cmp -s "$folder/design/$run.trace" "$folder/$mutant/$run.trace"; then
            echo "survivors: $mutant $run same as the design, bench $result"
            same=$((same + 1))
        else
            fail "$mutant $run differs from the design, $(first_difference "$mutant" "$run"), bench $result"
        fi
        [ "$result" = PASS ] || fail "$mutant $run does not pass the bench"
    done
    echo "survivors: $mutant same as the design in $same of $run_count runs"
done

# Control, a mutant that the bench catches, which must differ somewhere
differ=0
ports_differ=0
first=
first_ports=
for run in $runs; do
    if ! finished "$control" "$run" || ! finished design "$run"; then
        fail "$control $run did not run to the end, see $folder/$control/$run.log"
        continue
    fi
    result=$(bench_result "$control" "$run")
    [ "$result" = PASS ] || [ "$result" = FAIL ] || fail "$control $run $result"
    if cmp -s "$folder/design/$run.trace" "$folder/$control/$run.trace"; then
        echo "survivors: $control $run same as the design, bench $result"
        continue
    fi
    where=$(first_difference "$control" "$run")
    echo "survivors: $control $run differs from the design, $where, bench $result"
    differ=$((differ + 1))
    [ -n "$first" ] || first="$run, $where"
    if [ "${where#ports}" != "$where" ]; then
        ports_differ=$((ports_differ + 1))
        [ -n "$first_ports" ] || first_ports="$run, $where"
    fi
done
if [ $differ -gt 0 ]; then
    echo "survivors: control $control differs from the design in $differ of $run_count runs, first in $first"
    [ -z "$first_ports" ] ||
        echo "survivors: its port values differ before the end in $ports_differ runs, first in $first_ports"
else
    fail "control $control gives the design's trace in every run, so the compare shows nothing"
fi

echo "survivors: $(echo $mutants | wc -w) survivors and a control against the design in $run_count runs of $clk_total clk and $cfg_total clk_cfg cycles"
if [ $status -eq 0 ]; then
    echo "survivors: PASS"
else
    echo "survivors: FAIL"
fi
exit $status
