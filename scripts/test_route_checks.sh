#!/usr/bin/env bash
# Back-end checks self-test
# Each case hands a stage a damaged input and expects it to stop with the
# given message. Run through make, which exports the flow settings.
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/route_test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Record one case: the stage must exit non-zero and its log hold the line
check() {
    local name=$1 code=$2 pattern=$3
    local verdict=PASS
    if [ "$code" = 0 ] || ! grep -q -- "$pattern" "$work/$name.log"; then verdict=FAIL; fi
    if [ $verdict = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    echo "$verdict $name (exit $code, expects '$pattern')"
}

# Run a Tcl snippet on a database and write the result
edit_db() {
    local input=$1 output=$2 snippet=$3
    printf 'read_db %s\n%s\nwrite_db %s\n' "$input" "$snippet" "$output" > "$work/edit.tcl"
    openroad -exit -no_init "$work/edit.tcl" > "$work/edit.log" 2>&1 || { cat "$work/edit.log"; exit 1; }
}

for file in "$PNR_DIR/4_cts.odb" "$PNR_DIR/5_1_grt.odb" "$PNR_DIR/final.odb" "$PNR_DIR/final.def"; do
    if [ ! -f "$file" ]; then
        echo "test_route_checks: $file is missing"
        exit 1
    fi
done

# Global route without the reserved-track obstructions
echo "test_route_checks: global route on a database without reserved tracks"
mkdir -p "$work/open"
edit_db "$PNR_DIR/4_cts.odb" "$work/open/4_cts.odb" \
    'foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }'
PNR_DIR=$work/open openroad -exit -no_init -threads "$THREADS" flow/grt.tcl > "$work/open.log" 2>&1
check open $? "no reserved-track obstruction on Metal4"

# Detailed route after a global route with overflow, and with no count at all
echo "test_route_checks: detailed route after an overflow"
mkdir -p "$work/overflow"
edit_db "$PNR_DIR/5_1_grt.odb" "$work/overflow/5_1_grt.odb" \
    '[odb::dbIntProperty_find [ord::get_db_block] global_route_overflow] setValue 3'
PNR_DIR=$work/overflow openroad -exit -no_init flow/route_clock.tcl > "$work/overflow.log" 2>&1
check overflow $? "the global route left an overflow of 3"

echo "test_route_checks: detailed route without a global route"
mkdir -p "$work/unrouted"
cp "$PNR_DIR/4_cts.odb" "$work/unrouted/5_1_grt.odb"
PNR_DIR=$work/unrouted openroad -exit -no_init flow/route_clock.tcl > "$work/unrouted.log" 2>&1
check unrouted $? "the global route left no overflow count"

# Detailed route with a tree cell moved until a pin lies under a reserved
# Metal4 track
echo "test_route_checks: detailed route with a clock pin under a reserved track"
mkdir -p "$work/column"
edit_db "$PNR_DIR/5_1_grt.odb" "$work/column/5_1_grt.odb" '
source flow/clock_nets.tcl
set trunk [trunk_clock_nets]
foreach iterms [dict values [trunk_cells $trunk]] {
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_buf_2"} {
        break
    }
}
# The clock tree stage locks tree cells in their columns
$inst setPlacementStatus PLACED
for {set step 0} {$step < 8 && [llength [blocked_pins $trunk]] == 0} {incr step} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
}'
PNR_DIR=$work/column openroad -exit -no_init flow/route_clock.tcl > "$work/column.log" 2>&1
check column $? "lack a free Metal4 track"

# ECO on a database that was never routed
echo "test_route_checks: ECO without a detailed route"
mkdir -p "$work/eco"
cp "$PNR_DIR/4_cts.odb" "$work/eco/5_2_route.odb"
PNR_DIR=$work/eco openroad -exit -no_init -threads "$THREADS" flow/eco.tcl > "$work/eco.log" 2>&1
check eco $? "the database holds no detailed route"

# Finishing on a database with no wires extracts nothing
echo "test_route_checks: finishing without wires"
mkdir -p "$work/wireless"
cp "$PNR_DIR/4_cts.odb" "$work/wireless/5_3_eco.odb"
PNR_DIR=$work/wireless openroad -exit -no_init -threads "$THREADS" flow/finish.tcl > "$work/wireless.log" 2>&1
check wireless $? "no parasitics written for the typ corner"

# Layout without one SRAM's GDS
echo "test_route_checks: GDS without an SRAM layout"
mkdir -p "$work/sram"
ln -s "$(realpath "$PNR_DIR/final.def")" "$work/sram/final.def"
PNR_DIR=$work/sram SRAM_GDS=$(echo "$SRAM_GDS" | cut -d' ' -f2-) "$PYTHON_EXE" flow/gds.py > "$work/sram.log" 2>&1
check sram $? "has no layout"

# Views with a constraint that names nothing
echo "test_route_checks: views with a constraint that names nothing"
sed 's/get_ports {cv_tx_\* cv_rx_\*}/get_ports {cv_tx_* cv_rx_* cv_missing}/' constraints/common.sdc > "$work/common.sdc"
sed 's|\[file join \[file dirname \[info script\]\] common.sdc\]|'"$work"'/common.sdc|' "$SDC_FUNC" > "$work/func.sdc"
SDC_FUNC=$work/func.sdc VIEW_CORNER=typ VIEW_MODE=func VIEWS_DIR=$work/views \
    openroad -exit -no_init flow/views.tcl > "$work/constraint.log" 2>&1
check constraint $? "name objects that do not exist"

echo "test_route_checks: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
