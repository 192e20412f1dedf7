#!/usr/bin/env bash
# Reset X check of a netlist
set -uo pipefail

netlist=$1
schedule=$2
work=$3
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
time_limit=${RESET_X_TIME_LIMIT:-1200}

fail() {
    echo "check-reset-x: $1, FAIL"
    exit 1
}

# Check the inputs
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp missing"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$schedule" ] || fail "no schedule $schedule"
for model in "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -s "$model" ] || fail "no cell model $model"
done
rm -rf "$work"
mkdir -p "$work"

# Take the SRAM model of every macro the netlist instantiates
macros=$(grep -o '^\s*RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | tr -d ' ' | sort -u)
sram_models=()
for macro in $macros; do
    [ -s "$kit/sg13g2_sram/verilog/$macro.v" ] || fail "no model for $macro"
    sram_models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
echo "reset-x: netlist $netlist, $(echo $macros | wc -w) SRAM models, schedule $schedule"

# Compile
# The kit's cell models have edge-sensitive ifnone paths that Icarus does not
# support. It ignores them with a warning, and the cells keep zero delay.
echo "reset-x: compiling, log in $work/compile.log"
if ! iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$work/reset_x.vvp" \
    tests/reset_x_tb.v "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${sram_models[@]}" \
    > "$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile.log" | tail -20
    fail "compilation failed"
fi
echo "reset-x: $(grep -c 'sorry: ifnone' "$work/compile.log") ifnone paths ignored"

# Simulate
echo "reset-x: simulating, log in $work/sim.log"
timeout "$time_limit" vvp -n "$work/reset_x.vvp" "+schedule=$schedule" > "$work/sim.log" 2>&1
code=$?
grep '^reset-x:' "$work/sim.log"
[ $code -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $code -ne 0 ] && fail "vvp exited with $code"
verdict=$(grep '^check-reset-x:' "$work/sim.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work/sim.log"
echo "$verdict"
[[ $verdict == *", PASS" ]]
