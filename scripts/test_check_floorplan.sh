#!/usr/bin/env bash
# Floorplan check self-test
set -uo pipefail
cd "$(dirname "$0")/.."

pnr=${PNR_DIR:-build/pnr}
work=build/check_floorplan_test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run the floorplan check with extra settings; print its exit code
run_check() {
    local name=$1
    shift
    env "$@" openroad -exit -no_init scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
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

# Placed database as the flow wrote it
echo "test_check_floorplan: placed database"
code=$(run_check placed CHECK_DB="$pnr/4_place.odb")
check placed 0 "$code" " 0 failed"

# Signal layers above Metal5 in the settings
echo "test_check_floorplan: MAX_ROUTING_LAYER=TopMetal1"
code=$(run_check top_layer CHECK_DB="$pnr/4_place.odb" MAX_ROUTING_LAYER=TopMetal1)
check top_layer fail "$code" "FAIL layers"

# The other SRAM arrangement than the one the database was built with
arrangement=${SRAM_ARRANGEMENT:-rows}
other=$([ "$arrangement" = rows ] && echo edges || echo rows)
echo "test_check_floorplan: SRAM_ARRANGEMENT=$other on a database built with $arrangement"
code=$(run_check other_arrangement CHECK_DB="$pnr/4_place.odb" SRAM_ARRANGEMENT=$other)
check other_arrangement fail "$code" "FAIL orientation"

# The grid database, before the chains are stitched
echo "test_check_floorplan: database before stitching"
code=$(run_check unstitched CHECK_DB="$pnr/3_pdn.odb")
check unstitched fail "$code" "FAIL chains"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
