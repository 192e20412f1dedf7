#!/usr/bin/env bash
# Correlation scripts self-test
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/correlation_test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
libs="${LIB_SLOW:?run from make, which exports LIB_SLOW}"

# Run one correlation case against the final database and its own SPEF
run_correlation() {
    local name=$1 side_a=$2
    CORRELATION_DB=build/pnr/final.odb CORRELATION_CHECK=setup CORRELATION_COUNT=5 \
        CORRELATION_A=$side_a CORRELATION_A_LIBS="$libs" \
        CORRELATION_B=build/pnr/final_slow.spef CORRELATION_B_LIBS="$libs" \
        CORRELATION_OUT=$work/$name openroad -exit -no_init -threads "${THREADS:-4}" scripts/correlation.tcl \
        > "$work/$name.log" 2>&1
    echo $?
}

# Record one case: expected exit (0 or fail) and a line the log must hold
check() {
    local name=$1 expected=$2 code=$3 pattern=$4
    local verdict=PASS
    if [ "$expected" = 0 ] && [ "$code" != 0 ]; then verdict=FAIL; fi
    if [ "$expected" = fail ] && [ "$code" = 0 ]; then verdict=FAIL; fi
    if ! grep -q -- "$pattern" "$work/$name.log"; then verdict=FAIL; fi
    if [ $verdict = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    echo "$verdict $name (exit $code, expects '$pattern')"
}

echo "test_correlation: the flow's SPEF against itself"
code=$(run_correlation same build/pnr/final_slow.spef)
check same 0 "$code" "standard deviation 0.0000"

echo "test_correlation: a table with the wrong columns"
code=$(run_correlation bad_header tests/cases/correlation_bad_header.tsv)
check bad_header fail "$code" "is not an endpoint slack table"

echo "test_correlation: an endpoint missing on side B"
code=$(run_correlation unknown_endpoint tests/cases/correlation_unknown_endpoint.tsv)
check unknown_endpoint fail "$code" "endpoints of side A are not on side B"

echo "test_correlation: a fit with too few nets"
"${PYTHON_EXE:-python3}" scripts/layer_rc_fit.py tests/cases/layer_rc_one_net.def tests/cases/layer_rc_one_net.spef \
    "$work/one_net" > "$work/one_net.log" 2>&1
check one_net fail $? "routed nets found in both files"

echo "test_correlation: $passed passed, $failed failed"
[ "$failed" = 0 ]
