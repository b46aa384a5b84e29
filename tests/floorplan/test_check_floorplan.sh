#!/usr/bin/env bash
# ============================================================================
# test_check_floorplan.sh
# Floorplan check against planted faults
# ============================================================================
# usage: test_check_floorplan.sh CHECK_COMMAND DEF CONFIG SCRATCH
# CHECK_COMMAND runs scripts/check_floorplan.tcl with LEVEL, LEF_FILES and
# CHAINS set; this script gives DEF_FILE and CONFIG. The placed DEF must
# pass, and each case of tests/cases/floorplan must fail on the items that
# its "expect" lines name.

set -uo pipefail

if [ $# -ne 4 ]; then
    echo "usage: test_check_floorplan.sh CHECK_COMMAND DEF CONFIG SCRATCH" >&2
    exit 2
fi
check=$1
def=$2
config=$3
scratch=$4
cases=$(dirname "$0")/../cases/floorplan
mkdir -p "$scratch"

passed=0
failed=0
verdict() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

run_check() {
    DEF_FILE=$1 CONFIG=$config bash -c "$check" > "$2" 2>&1
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
run_check "$def" "$scratch/placed.log"
status=$?
if [ $status -eq 0 ] && grep -q "0 failed" "$scratch/placed.log"; then
    verdict ok "placed design passes"
else
    verdict fail "placed design: exit $status, see $scratch/placed.log"
fi

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
for case_file in "$cases"/*.sed; do
    name=$(basename "$case_file" .sed)
    sed -f "$case_file" "$def" > "$scratch/$name.def"
    if cmp -s "$def" "$scratch/$name.def"; then
        verdict fail "$name: the edit changed nothing"
        continue
    fi
    run_check "$scratch/$name.def" "$scratch/$name.log"
    status=$?
    missing=""
    while read -r expected; do
        grep -q "^$expected:" "$scratch/$name.log" || missing="$missing [$expected]"
    done < <(sed -n 's/^# expect: //p' "$case_file")
    if [ $status -ne 0 ] && [ -z "$missing" ]; then
        verdict ok "$name fails as expected"
    else
        verdict fail "$name: exit $status, missing$missing, see $scratch/$name.log"
    fi
done

echo "test_check_floorplan: $passed passed, $failed failed"
[ $failed -eq 0 ]
