#!/usr/bin/env bash
# Run one check and keep its verdict
set -uo pipefail

name=$1
seconds=$2
result=$3
shift 3
mkdir -p "$(dirname "$result")"
log=$result.log

echo "$name: running $*"
timeout "$seconds" "$@" 2>&1 | tee "$log"
code=${PIPESTATUS[0]}

# Take the check's last verdict line
# A time-out, a crash or a missing verdict is written as a FAIL, and so is a
# PASS line from a command that then exits non-zero.
verdict=$(grep -E "^$name: .*, (PASS|FAIL)\$" "$log" | tail -1)

if [ "$code" -eq 124 ]; then
    verdict="$name: timed out after $seconds s, FAIL"
elif [ -z "$verdict" ]; then
    verdict="$name: no verdict, exit $code, log in $log, FAIL"
elif [ "$code" -ne 0 ] && [[ $verdict == *", PASS" ]]; then
    verdict="$name: exit $code after a PASS line, FAIL"
elif [ "$code" -eq 0 ] && [[ $verdict == *", FAIL" ]]; then
    verdict="$name: exit 0 after a FAIL line, FAIL"
fi
echo "$verdict" > "$result"
[ "$verdict" != "$(tail -1 "$log")" ] && echo "$verdict"
[[ $verdict == *", PASS" ]]
