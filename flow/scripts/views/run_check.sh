#!/bin/sh
# Runs one step of the views into its log, prints its verdict lines, and fails on a nonzero exit,
# a time-out or any tool warning that the pattern in ALLOWED does not cover. The wrapper's own
# verdicts go to the log too.
log=$1
shift
timeout ${TIMEOUT:-1800} "$@" > "$log" 2>&1
status=$?
grep -E '^(FAIL |[a-z][^:]*: (PASS|FAIL))' "$log"
verdict() {
    echo "$1"
    echo "$1" >> "$log"
}
if [ $status -eq 124 ]; then
    verdict "FAIL $1 timed out, see $log"
elif [ $status -ne 0 ]; then
    verdict "FAIL $1 exited with $status, see $log"
fi
warnings=$(grep -E '^(Warning|Error|\[WARNING|\[ERROR)' "$log" | grep -Ev "${ALLOWED:-^$}")
if [ -n "$warnings" ]; then
    verdict "FAIL tool warnings in $log:"
    echo "$warnings" | head -20
    status=1
fi
[ $status -eq 0 ]
