#!/usr/bin/env bash
# ============================================================================
# test_scan_shift.sh
# Scan shift check against planted chain faults
# ============================================================================
# usage: test_scan_shift.sh NETLIST SCRATCH
# NETLIST is a stitched partition netlist. It must pass, and each case of
# tests/cases/scan_shift must fail with the lines that its "expect" comments
# give, when it is checked against the chain lengths of the clean netlist.

set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: test_scan_shift.sh NETLIST SCRATCH" >&2
    exit 2
fi
netlist=$1
scratch=$2
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../scripts/scan_shift/scan_shift.sh
source "$here/../common/verdicts.sh"
rm -rf "$scratch"
mkdir -p "$scratch"

"$check" cie_partition "$scratch/clean" "$netlist" > "$scratch/clean.log" 2>&1
expect_pass "clean netlist" "scan-shift cie_partition: PASS" "$scratch/clean.log" $?

for case_file in "$here"/../cases/scan_shift/*.case; do
    name=$(basename "$case_file" .case)
    if ! python3 "$here/break_chain.py" "$netlist" "$scratch/clean/order.txt" "$case_file" \
            "$scratch/$name.v" > "$scratch/$name.log" 2>&1; then
        verdict fail "$name: no faulty netlist, see $scratch/$name.log"
        continue
    fi
    if cmp -s "$netlist" "$scratch/$name.v"; then
        verdict fail "$name: the edit changed nothing"
        continue
    fi
    "$check" cie_partition "$scratch/$name" --expect "$scratch/clean/chains.txt" "$scratch/$name.v" \
        >> "$scratch/$name.log" 2>&1
    expect_failure "$name" "$case_file" "$scratch/$name.log" $?
done

summary test_scan_shift
