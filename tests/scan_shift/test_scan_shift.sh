#!/usr/bin/env bash
# ============================================================================
# test_scan_shift.sh
# Scan shift check against planted chain faults
# ============================================================================
# usage: test_scan_shift.sh NETLIST SCRATCH
# NETLIST is a stitched partition netlist. It must pass, and each case of
# tests/cases/scan_shift must fail with the lines that its "expect" comments
# give, when it is checked against the chain lengths of the clean netlist.
# A spare flop spliced into a chain, as an ECO joins it, must pass with the
# chain one flop longer, and fail against the clean lengths. The same spare
# with only its D moved is a register on no chain and must fail.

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

# ----------------------------------------------------------------------------
# Spare flop in use
# ----------------------------------------------------------------------------
# The link of metal revision 1, after u_slot/ev_missed (flop 800 of chain
# 0), with the other spare flop of its cluster, which is still unused on the
# ECO's netlist, so that the test runs there too.
spare=spare_band_c0_r01_sdfrbp_1
chain=0
position=800
clean_length=$(sed -n "s/^chain $chain: \([0-9]*\) flops.*/\1/p" "$scratch/clean/chains.txt")
clean_spares=$(sed -n 's/^module cie_partition: .* \([0-9]*\) unused spare flops passed over$/\1/p' \
    "$scratch/clean/chains.txt")

if python3 "$here/splice_spare.py" "$netlist" "$scratch/clean/order.txt" splice $chain $position $spare \
        "$scratch/spliced.v" > "$scratch/spliced.log" 2>&1; then
    "$check" cie_partition "$scratch/spliced" "$scratch/spliced.v" >> "$scratch/spliced.log" 2>&1
    status=$?
    missing=""
    grep -q "^chain $chain: $((clean_length + 1)) flops" "$scratch/spliced.log" || missing="$missing [length]"
    grep -qx "$chain $((position + 1)) $spare" "$scratch/spliced/order.txt" || missing="$missing [order]"
    grep -q "^SCAN chain $chain: $((clean_length + 1)) flops, .* 0 mismatches, 0 unknown" "$scratch/spliced.log" \
        || missing="$missing [shift]"
    grep -q " $((clean_spares - 1)) unused spare flops passed over" "$scratch/spliced.log" \
        || missing="$missing [other spares passed over]"
    if [ $status -eq 0 ] && grep -q "scan-shift cie_partition: PASS" "$scratch/spliced.log" && [ -z "$missing" ]; then
        verdict ok "spliced spare passes, chain $chain $clean_length -> $((clean_length + 1)) flops"
    else
        verdict fail "spliced spare: exit $status, missing$missing, see $scratch/spliced.log"
    fi

    printf '# expect: FAIL chain %s: %s flops traced against %s expected\n' \
        $chain $((clean_length + 1)) "$clean_length" > "$scratch/spliced_short.case"
    "$check" cie_partition "$scratch/spliced_short" --expect "$scratch/clean/chains.txt" "$scratch/spliced.v" \
        > "$scratch/spliced_short.log" 2>&1
    expect_failure "spliced spare against the clean lengths" "$scratch/spliced_short.case" \
        "$scratch/spliced_short.log" $?
else
    verdict fail "spliced spare: no netlist, see $scratch/spliced.log"
fi

if python3 "$here/splice_spare.py" "$netlist" "$scratch/clean/order.txt" functional $chain $position $spare \
        "$scratch/unspliced.v" > "$scratch/unspliced.log" 2>&1; then
    printf '# expect: FAIL cie_partition: 1 scan flops on no chain \\(%s\\)\n' "$spare" > "$scratch/unspliced.case"
    "$check" cie_partition "$scratch/unspliced" "$scratch/unspliced.v" >> "$scratch/unspliced.log" 2>&1
    expect_failure "spare in use with SCD and SCE on their ties" "$scratch/unspliced.case" "$scratch/unspliced.log" $?
else
    verdict fail "unspliced spare: no netlist, see $scratch/unspliced.log"
fi

summary test_scan_shift
