#!/usr/bin/env bash
# Rules script self-test
set -uo pipefail
cd "$(dirname "$0")/.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell
work=build/rules_test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run the rules script on the given views; print its exit code and keep its log
run_rules() {
    local name=$1 tech=$2 cells=$3 liberty=$4
    TECH_LEF=$tech STDCELL_LEF=$cells STDCELL_LIB_SLOW=$liberty RULES_DIR=$work/$name \
        openroad -exit -no_init flow/rules.tcl > "$work/$name.log" 2>&1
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

# Installed kit
echo "test_rules: installed kit"
code=$(run_rules kit "$kit/lef/sg13g2_tech.lef" "$kit/lef/sg13g2_stdcell.lef" "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
check kit 0 "$code" "full adders found: 0"
for cell in sg13g2_mux4_1 sg13g2_a221oi_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1; do
    if grep -qx "$cell" "$work/kit/padded_cells.txt" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAIL kit: $cell missing from padded_cells.txt"
    fi
done
check kit 0 "$code" "Metal4 VERTICAL, x pitch 0.480"
check kit 0 "$code" "Metal5 HORIZONTAL, y pitch 0.420"

# A scan flip-flop whose LEF lost a pin no longer agrees with its Liberty
echo "test_rules: LEF with a pin removed"
awk '/^MACRO sg13g2_sdfrbpq_1/ { inside = 1 }
     inside && /^  PIN SCD/ { skip = 1 }
     skip && /^  END SCD/ { skip = 0; next }
     /^END sg13g2_sdfrbpq_1/ { inside = 0 }
     !skip' "$kit/lef/sg13g2_stdcell.lef" > "$work/cut_pin.lef"
code=$(run_rules cut_pin "$kit/lef/sg13g2_tech.lef" "$work/cut_pin.lef" "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
check cut_pin fail "$code" "sg13g2_sdfrbpq_1 has 5 signal pins in the LEF and 6 in the Liberty"

# A Metal4 pitch too small for its width and spacing
echo "test_rules: technology LEF with a broken Metal4 pitch"
awk '/^LAYER Metal4/ { inside = 1 }
     inside && /PITCH/ { sub(/0\.48/, "0.30"); inside = 0 }
     { print }' "$kit/lef/sg13g2_tech.lef" > "$work/bad_pitch.lef"
code=$(run_rules bad_pitch "$work/bad_pitch.lef" "$kit/lef/sg13g2_stdcell.lef" "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
check bad_pitch fail "$code" "Metal4 pitch 0.300 is below its width and spacing"

# A cell whose outputs are a sum and a carry is found as a full adder
echo "test_rules: Liberty with a full adder function"
awk '/cell *\(sg13g2_sdfbbp_1\)/ { inside = 1 }
     inside && /function : "IQ"/ { sub(/"IQ"/, "\"(D^SCD)^SCE\""); }
     inside && /function : "IQN"/ { sub(/"IQN"/, "\"((D*SCD)+(D*SCE))+(SCD*SCE)\""); inside = 0 }
     { print }' "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib" > "$work/adder.lib"
code=$(run_rules adder "$kit/lef/sg13g2_tech.lef" "$kit/lef/sg13g2_stdcell.lef" "$work/adder.lib")
check adder 0 "$code" "full adders found: 1 sg13g2_sdfbbp_1"

# A missing view stops the script
echo "test_rules: missing Liberty"
code=$(run_rules missing "$kit/lef/sg13g2_tech.lef" "$kit/lef/sg13g2_stdcell.lef" "$work/none.lib")
check missing fail "$code" "STDCELL_LIB_SLOW is not set or not readable"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
