#!/usr/bin/env bash
# Runs each CI step in turn, keeps going after a failure, and ends with one count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "$@"; do
    log="build/ci/${step//\//_}.log"
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log" 2>&1; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        failures+=("$step")
        verdict=FAIL
    fi
    echo "$verdict $step ($(( $(date +%s) - start )) s)"
    if [ "$verdict" = FAIL ]; then
        tail -n 40 "$log"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
