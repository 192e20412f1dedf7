#!/usr/bin/env bash
# Stage checks self-test
set -uo pipefail
cd "$(dirname "$0")/.."

database=${PNR_DIR:-build/pnr}/2_floorplan.odb
work=build/stage_checks_test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [ ! -f "$database" ]; then
    echo "test_stage_checks: FAIL no $database, run make floorplan first"
    exit 1
fi

# Run the stage checks on a database and an SDC; print the exit code
run_checks() {
    local name=$1 db=$2 sdc=$3
    CHECK_DB=$db CHECK_SDC=$sdc openroad -exit -no_init flow/check_stage.tcl > "$work/$name.log" 2>&1
    echo $?
}

# Write a copy of the database with one edit, given as Tcl on $block
edit_database() {
    local name=$1 edit=$2
    cat > "$work/$name.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
set macros {}
set cells {}
foreach inst [\$block getInsts] {
    if {[[\$inst getMaster] isBlock]} {
        lappend macros \$inst
    } else {
        lappend cells \$inst
    }
}
lassign \$macros sram other
$edit
write_db $work/$name.odb
EOF
    openroad -exit -no_init "$work/$name.tcl" > "$work/$name.edit.log" 2>&1 || echo "test_stage_checks: edit $name failed"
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

# Floorplan as written, both modes
echo "test_stage_checks: floorplan database"
for mode in func shift; do
    code=$(run_checks "clean_$mode" "$database" "constraints/$mode.sdc")
    check "clean_$mode" 0 "$code" "supplies: all .* supply pins on a supply net"
done

# A constraint on a pin that does not exist
echo "test_stage_checks: constraint that matches nothing"
cp constraints/func.sdc constraints/common.sdc "$work/"
cat "$work/func.sdc" > "$work/unmatched.sdc"
echo 'set_false_path -to [get_pins u_no_such_cell/D]' >> "$work/unmatched.sdc"
code=$(run_checks unmatched "$database" "$work/unmatched.sdc")
check unmatched fail "$code" "warnings while reading, each a name that matches nothing"

# Converter outputs without an output delay
echo "test_stage_checks: outputs left unconstrained"
sed -i '/set_output_delay .*\$conv_outputs/d' "$work/common.sdc"
code=$(run_checks unconstrained "$database" "$work/func.sdc")
check unconstrained fail "$code" "func.sdc: Warning: There are 33 output ports missing set_output_delay"

# Illegal macros, one fault each
echo "test_stage_checks: illegal macros"
edit_database off_grid '$sram setPlacementStatus PLACED
$sram setLocation [expr {[lindex [$sram getLocation] 0] + 1}] [lindex [$sram getLocation] 1]
$sram setPlacementStatus FIRM'
code=$(run_checks off_grid "$work/off_grid.odb" constraints/func.sdc)
check off_grid fail "$code" "is off the 0.005 um grid"
edit_database rotated '$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM'
code=$(run_checks rotated "$work/rotated.odb" constraints/func.sdc)
check rotated fail "$code" "is rotated (R90)"
edit_database overlap '$other setPlacementStatus PLACED
$other setLocation {*}[$sram getLocation]
$other setPlacementStatus FIRM'
code=$(run_checks overlap "$work/overlap.odb" constraints/func.sdc)
check overlap fail "$code" "overlaps"
edit_database outside '$sram setPlacementStatus PLACED
$sram setLocation 0 0
$sram setPlacementStatus FIRM'
code=$(run_checks outside "$work/outside.odb" constraints/func.sdc)
check outside fail "$code" "lies outside the core"
edit_database unfixed '$sram setPlacementStatus PLACED'
code=$(run_checks unfixed "$work/unfixed.odb" constraints/func.sdc)
check unfixed fail "$code" "is PLACED, not fixed"

# A cell taken off its supply
echo "test_stage_checks: unconnected supply pin"
edit_database unpowered '[[lindex $cells 0] findITerm VDD] disconnect'
code=$(run_checks unpowered "$work/unpowered.odb" constraints/func.sdc)
check unpowered fail "$code" "1 of .* supply pins are not on a supply net of their kind"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
