#!/usr/bin/env bash
# ============================================================================
# test_flat.sh
# Flat checks against planted faults
# ============================================================================
# usage: test_flat.sh SCRATCH
# The clean case of each check must pass, and every other case of
# tests/cases/flat must fail with the lines that it expects.

set -uo pipefail

if [ $# -ne 1 ]; then
    echo "usage: test_flat.sh SCRATCH" >&2
    exit 2
fi
scratch=$1
here=$(cd "$(dirname "$0")" && pwd)
cases=$here/../cases/flat
scripts=$here/../../scripts/flat
source "$here/../common/verdicts.sh"
rm -rf "$scratch"
mkdir -p "$scratch"

# The checks with the limits that the Makefile gives them
for command in FLAT_JUDGE FLAT_CHANNELS FLAT_IR IR_PCT_TOP IR_PCT_PARTITION; do
    [ -n "${!command:-}" ] || { echo "test_flat: $command is not set (run it through make test-flat)"; exit 2; }
done
judge_flat() {
    python3 $FLAT_JUDGE "$@"
}
channels() {
    python3 $FLAT_CHANNELS "$1" "$cases/partition.lef"
}
ir_split() {
    python3 $FLAT_IR --level tacna_cie "$cases/ir_top.json" "$IR_PCT_TOP" --level cie_partition "$1" "$IR_PCT_PARTITION"
}

# ----------------------------------------------------------------------------
# Clock and timing figures, channels
# ----------------------------------------------------------------------------

for suffix in figures def; do
    check=$([ $suffix = figures ] && echo judge_flat || echo channels)
    result=$([ $suffix = figures ] && echo "flat-timing: PASS" || echo "channels: PASS")
    for case_file in "$cases"/*.$suffix; do
        name=$(basename "$case_file")
        $check "$case_file" > "$scratch/$name.log" 2>&1
        status=$?
        if [[ "$name" == clean*.$suffix ]]; then
            expect_pass "$name" "$result" "$scratch/$name.log" $status
        else
            expect_failure "$name" "$case_file" "$scratch/$name.log" $status
        fi
    done
done

# ----------------------------------------------------------------------------
# IR split
# ----------------------------------------------------------------------------

ir_split "$cases/ir_partition.json" > "$scratch/ir_clean.log" 2>&1
expect_pass "ir_partition.json" "ir-split: PASS" "$scratch/ir_clean.log" $?

while read -r report expected; do
    case $report in ""|\#*) continue ;; esac
    ir_split "$cases/$report" > "$scratch/$report.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -qF "$expected" "$scratch/$report.log"; then
        verdict ok "$report fails as expected"
    else
        verdict fail "$report: exit $status, missing [$expected], see $scratch/$report.log"
    fi
done < "$cases/ir_cases.txt"

summary test_flat
