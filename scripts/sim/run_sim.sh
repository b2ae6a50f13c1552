#!/usr/bin/env bash
# Runs one simulation and passes only on exit 0 with the pass line and no fail line.
# usage: run_sim.sh LOG PASS_LINE FAIL_WORD SIMULATOR_ARGUMENTS...
set -u

log=$1
pass_line=$2
fail_word=$3
shift 3

if [ -z "${SIMULATE:-}" ]; then
    echo "run_sim.sh: SIMULATE is not set" >&2
    exit 2
fi

mkdir -p "$(dirname "$log")"
start=$(date +%s)
# SIMULATE holds the command and its options, split on purpose
$SIMULATE "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# The benches print their verdict, and a failed bench can still exit 0
grep -E "^(chain [0-9]+: .*, [1-9][0-9]* wrong|.*unknown at bits|$fail_word)" "$log" | head -40
grep -E "^[0-9.]+ ns, .*: [0-9]+ control ports|^chain [0-9]+: output follows" "$log" | head -20
if [ "$status" -ne 0 ]; then
    tail -5 "$log"
    echo "FAIL $log: the simulator exited $status after $seconds s"
    exit 1
fi
if grep -q "$fail_word" "$log" || ! grep -q "^$pass_line" "$log"; then
    echo "FAIL $log: no '$pass_line' line, or a '$fail_word' line, after $seconds s"
    exit 1
fi
echo "$(grep -m1 "^$pass_line" "$log") ($log, $seconds s)"
