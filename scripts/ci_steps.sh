#!/bin/bash
# Usage: ci_steps.sh MAKE STEP..
# Runs each make step in turn, also after a failure, and prints a table of results and times.
set -uo pipefail

make_command=$1
shift
passed=0
failed=0
table=""
for step in "$@"; do
    echo "=== $step"
    start=$(date +%s)
    if $make_command "$step"; then
        verdict=pass
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    seconds=$(( $(date +%s) - start ))
    table+=$(printf '%-16s %-5s %6d s' "$step" "$verdict" "$seconds")$'\n'
done

echo
echo "step             result   time"
printf '%s' "$table"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
