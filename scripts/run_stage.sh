#!/usr/bin/env bash
# Run one flow stage, keep its log and its wall time: run_stage.sh NAME LOG_DIR command...
set -euo pipefail
name=$1
logs=$2
shift 2
mkdir -p "$logs"
start=$(date +%s.%N)
status=0
"$@" > "$logs/$name.log" 2>&1 || status=$?
end=$(date +%s.%N)
seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
printf '%s\t%s\t%s\n' "$name" "$seconds" "$status" >> "$logs/times.tsv"
if [ "$status" -ne 0 ]; then
    tail -n 30 "$logs/$name.log" >&2
    echo "stage $name failed with status $status after $seconds s, log in $logs/$name.log" >&2
    exit "$status"
fi
echo "stage $name done in $seconds s"
