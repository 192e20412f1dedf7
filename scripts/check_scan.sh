#!/usr/bin/env bash
# Scan shift check of a stitched database or netlist
set -uo pipefail

design=$1
work=$2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
time_limit=${SCAN_TIME_LIMIT:-1800}

fail() {
    echo "check-scan: $1, FAIL"
    exit 1
}

# Check the inputs
for tool in openroad iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool missing"
done
[ -s "$design" ] || fail "no database or netlist $design"
rm -rf "$work"
mkdir -p "$work"

# Trace the chains and write the bench inputs
# A database is first written out as a netlist, which is what is simulated.
echo "scan: tracing the chains of $design, log in $work/trace.log"
SCAN_DESIGN=$design SCAN_WORK=$work SCAN_CHAIN_COUNT=8 \
    timeout "$time_limit" openroad -exit -no_init scripts/scan_chains.tcl > "$work/trace.log" 2>&1
code=$?
grep '^scan:' "$work/trace.log"
if [ $code -ne 0 ] || [ ! -s "$work/scan_chains.vh" ]; then
    verdict=$(grep '^check-scan:' "$work/trace.log" | tail -1)
    [ -n "$verdict" ] && { echo "$verdict"; exit 1; }
    tail -5 "$work/trace.log"
    fail "the tracer stopped with exit $code"
fi
netlist=$design
[[ $design == *.odb ]] && netlist=$work/netlist.v
[ -s "$netlist" ] || fail "no netlist $netlist"

# Take the SRAM model of every macro the netlist instantiates
sram_models=()
for macro in $(grep -o '^\s*RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | tr -d ' ' | sort -u); do
    [ -s "$kit/sg13g2_sram/verilog/$macro.v" ] || fail "no model for $macro"
    sram_models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
[ ${#sram_models[@]} -gt 0 ] && sram_models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Compile and shift
echo "scan: compiling $netlist, log in $work/compile.log"
if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" \
    tests/scan_shift_tb.v "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "${sram_models[@]}" > "$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile.log" | tail -20
    fail "compilation failed"
fi
echo "scan: shifting, log in $work/sim.log"
timeout "$time_limit" vvp -n "$work/scan_shift.vvp" ${SCAN_PLUSARGS:-} > "$work/sim.log" 2>&1
code=$?
grep '^scan-shift:' "$work/sim.log"
[ $code -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $code -ne 0 ] && fail "vvp exited with $code"
verdict=$(grep '^check-scan:' "$work/sim.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work/sim.log"
echo "$verdict"
[[ $verdict == *", PASS" ]]
