#!/usr/bin/env bash
# Bench runs on one copy of the RTL: run_copy.sh FOLDER "RUNS"
#
# FOLDER holds the copy's rtl/ and receives a log for each run and the file result. A run is named TEST or
# TEST+THEN, for +test=TEST and +then=THEN, as design.json lists them.
# The simulator's command with the bench top comes in SIM, the copy's sources and the kit's models in
# SOURCES, and the limit of each run in seconds in RUN_SECONDS.
#
# The runs go in order and stop at the first that fails. The file result then reads "fail RUN: REASON",
# or "pass all N runs". A run passes on the bench's BENCH PASS with exit status 0 and no BENCH FAIL. A run
# that fails counts only when the bench has started its first case, so a copy that does not build stops
# the target (exit status 1) instead of counting as caught. The caller judges the result by the copy's
# kind: the design must pass all runs, a mutant must fail one.
set -uo pipefail
folder=$1
runs=$2
: "${SIM:?}" "${SOURCES:?}"
seconds=${RUN_SECONDS:-300}
name=$(basename "$folder")

rm -f "$folder/result"
for run in $runs; do
    test=${run%%+*}
    then=
    [ "$test" = "$run" ] || then=${run#*+}
    log=$folder/$run.log
    # shellcheck disable=SC2086
    timeout "$seconds" $SIM $SOURCES tb/grake_tb.sv +test="$test" ${then:++then=$then} > "$log" 2>&1
    exit_status=$?
    if ! grep -q '^grake_tb: test ' "$log"; then
        grep -v -i warning "$log" | tail -n 20
        echo "saturated-mutants: $name $run did not start the bench (exit status $exit_status), see $log"
        exit 1
    fi
    if [ $exit_status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        echo "saturated-mutants: $name $run PASS"
        continue
    fi
    reason=$(grep -m 1 'BENCH FAIL' "$log" | sed 's/^.*BENCH FAIL //')
    [ -n "$reason" ] || reason="exit status $exit_status without BENCH PASS"
    echo "saturated-mutants: $name $run FAIL: $reason"
    echo "fail $run: $reason" > "$folder/result"
    exit 0
done
echo "pass all $(echo $runs | wc -w) runs" > "$folder/result"
