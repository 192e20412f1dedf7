#!/usr/bin/env bash
# Run a check on a bad input and expect it to fail
set -uo pipefail

name=$1
pattern=$2
shift 2
log=$(mktemp)
"$@" 2>&1 | tee "$log"
code=${PIPESTATUS[0]}
verdict=$(grep "^$name:" "$log" | tail -1)
rm -f "$log"

# Match the figure too, so that a crash or a missing tool is not taken for
# the failure that the bad input should cause
if [ "$code" -ne 0 ] && [[ $verdict == *", FAIL" ]] && [[ $verdict =~ $pattern ]]; then
    echo "$name-test: the bad input failed as expected, PASS"
    exit 0
fi
echo "$name-test: expected a FAIL matching '$pattern', got exit $code and '${verdict:-no verdict}', FAIL"
exit 1
