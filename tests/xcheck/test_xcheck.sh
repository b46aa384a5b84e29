#!/usr/bin/env bash
# ============================================================================
# test_xcheck.sh
# Four-state reset check against RTL with a lost reset
# ============================================================================
# usage: test_xcheck.sh SCRATCH RTL_FILE...
# The partition RTL must pass. Each patch of tests/cases/xcheck is applied to
# a copy of the RTL under SCRATCH, and the check must then fail with the
# lines that the patch's "expect" comments give.

set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: test_xcheck.sh SCRATCH RTL_FILE..." >&2
    exit 2
fi
scratch=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../scripts/xcheck/xcheck.sh
source "$here/../common/verdicts.sh"
rm -rf "$scratch"
mkdir -p "$scratch"

"$check" cie_partition "$scratch/clean" "$@" > "$scratch/clean.log" 2>&1
expect_pass "clean RTL" "xcheck cie_partition: PASS" "$scratch/clean.log" $?

for patch_file in "$here"/../cases/xcheck/*.patch; do
    name=$(basename "$patch_file" .patch)
    copy=$scratch/$name
    mkdir -p "$copy/rtl"
    cp "$@" "$copy/rtl/"
    if ! patch --quiet --batch -p1 -d "$copy" < "$patch_file" > "$scratch/$name.log" 2>&1; then
        verdict fail "$name: the patch does not apply, see $scratch/$name.log"
        continue
    fi
    sources=()
    for file in "$@"; do
        sources+=("$copy/rtl/$(basename "$file")")
    done
    "$check" cie_partition "$scratch/$name.run" "${sources[@]}" >> "$scratch/$name.log" 2>&1
    expect_failure "$name" "$patch_file" "$scratch/$name.log" $?
done

summary test_xcheck
