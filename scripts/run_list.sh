#!/usr/bin/env bash
# Runs a bench binary once for each line of a run list (name, then plusargs); fails on the first failing run
binary=$1
list=$2
logs=$3
mkdir -p "$logs"
status=0
while read -r name args; do
    case "$name" in ''|'#'*) continue ;; esac
    if "$binary" $args > "$logs/$name.log" 2>&1 && grep -q "BENCH PASS" "$logs/$name.log"; then
        echo "PASS  $name"
    else
        echo "FAIL  $name (log $logs/$name.log)"
        status=1
    fi
done < "$list"
exit $status
