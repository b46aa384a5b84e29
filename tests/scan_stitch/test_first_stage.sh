#!/usr/bin/env bash
# ============================================================================
# test_first_stage.sh
# Scan chain ends against planted synchronizer stages
# ============================================================================
# usage: test_first_stage.sh "LAYOUT" SCAN_TCL LEF_DIR OUT
# LAYOUT runs a Tcl script in the layout tool. SCAN_TCL holds the scan
# procedures under test and LEF_DIR the kit's technology and cell LEF.
# Every case of first_stages.tcl must pass, and the count must be complete.

set -uo pipefail

if [ $# -ne 4 ]; then
    echo "usage: test_first_stage.sh LAYOUT SCAN_TCL LEF_DIR OUT" >&2
    exit 2
fi
layout=$1
scan_tcl=$2
lef_dir=$3
out=$4
here=$(cd "$(dirname "$0")" && pwd)
cases=16
mkdir -p "$out"

for file in "$scan_tcl" "$lef_dir/sg13g2_tech.lef" "$lef_dir/sg13g2_stdcell.lef"; do
    [ -f "$file" ] || { echo "test_first_stage: FAIL, $file is missing"; exit 1; }
done

SCAN_TCL=$scan_tcl LEF_DIR=$lef_dir bash -c "$layout $here/first_stages.tcl" > "$out/first_stages.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$out/first_stages.log"

if [ $status -eq 0 ] && grep -qx "first_stages: $cases passed, 0 failed" "$out/first_stages.log"; then
    echo "test_first_stage: PASS, $cases cases"
    exit 0
fi
echo "test_first_stage: FAIL, exit $status, see $out/first_stages.log"
grep -E '^first_stages: ' "$out/first_stages.log"
exit 1
