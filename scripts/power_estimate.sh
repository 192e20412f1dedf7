#!/usr/bin/env bash
# Power estimate of a database on the workload's activity
set -euo pipefail

database=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

# Simulate the workload on the database's netlist
# On a database without routing, sign-off's power check stops at extraction
# after it has written the workload's activity, which is all that is used here.
sed -e "s|^odb = .*|odb = \"$database\"|" signoff/sic.toml > "$out/activity.toml"
echo "power estimate: workload on $database"
signoff run "$out/activity.toml" -j "$THREADS" --only power --out "$out/signoff" > "$out/signoff.log" 2>&1 || true
activity=$out/signoff/activity/activity.tcl
if [ ! -s "$activity" ] || ! grep -q '^BENCH PASS' "$out/signoff/activity/run.log" 2>/dev/null; then
  echo "power estimate: FAIL no workload activity for $database (see $out/signoff.log)"
  exit 1
fi

# Report power with it
POWER_DB=$database POWER_DIR=$out POWER_ACTIVITY=$activity \
  openroad -exit -no_init -log "$out/estimate.log" scripts/power_estimate.tcl > /dev/null
grep -A9 '^Group' "$out/power.rpt"
python3 scripts/power_tables.py "$out/instances.tsv" | tee "$out/tables.txt"
