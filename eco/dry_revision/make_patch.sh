#!/usr/bin/env bash
# ============================================================================
# make_patch.sh
# Writes the revision dry run's patch
# ============================================================================
# usage: eco/dry_revision/make_patch.sh WORK [BASE]
# Moves the metal revision of the committed base release from 00 to 01 in a
# copy of the committed files, writes the cases again with the reference
# model and keeps the difference as eco/dry_revision/patch. BASE (six hex
# digits, 010400 say) first sets REVISION in both trees and writes their
# cases, for a base release whose package is not committed yet.

set -euo pipefail

work=$(realpath -m "$1")
base=${2:-}
package=rtl/cie_pkg.sv
pattern="(localparam logic \[23:0\] REVISION = )24'h[0-9a-fA-F_]+;"
rm -rf "$work" && mkdir -p "$work/a" "$work/b"
git archive HEAD rtl tests/cases model | tar -x -C "$work/a"
git archive HEAD rtl tests/cases model | tar -x -C "$work/b"

# $1 tree, $2 value of six hex digits
set_revision() {
    local value="24'h${2:0:2}_${2:2:2}_${2:4:2}"
    sed -i -E "s/$pattern/\1$value;/" "$1/$package"
    grep -q "REVISION = $value;" "$1/$package" || { echo "make_patch: FAIL, no REVISION line in $1"; exit 1; }
    (cd "$1" && python3 model/make_cases.py --out tests/cases > "$1.cases.log")
}

if [ -n "$base" ]; then
    [[ $base =~ ^[0-9a-fA-F]{6}$ ]] || { echo "make_patch: FAIL, BASE must be six hex digits"; exit 1; }
    set_revision "$work/a" "$base"
    set_revision "$work/b" "$base"
fi
current=$(grep -o -E "REVISION = 24'h[0-9a-fA-F_]+;" "$work/a/$package" | sed -E "s/.*24'h//; s/[_;]//g")
[ "${current:4:2}" = 00 ] || { echo "make_patch: FAIL, REVISION $current is not a base release"; exit 1; }
revision=${current:0:4}01
set_revision "$work/b" "$revision"

# diff marks a difference with exit 1, which is the normal case here.
major=$((16#${current:0:2}))
minor=$((16#${current:2:2}))
{
    echo "Metal revision 1 of release $major.$minor: REVISION reads 0x00${revision:0:2}_${revision:2:4}, and"
    echo "the reference model's cases follow. Written by eco/dry_revision/make_patch.sh"
    if [ -n "$base" ]; then
        echo "on commit $(git rev-parse --short HEAD) with its base REVISION set to $base."
    else
        echo "on commit $(git rev-parse --short HEAD)."
    fi
    echo
    (cd "$work" && diff -ruN a b | sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/') || true
} > eco/dry_revision/patch
grep -q "^+++ b/$package" eco/dry_revision/patch || { echo "make_patch: FAIL, the package is not in the patch"; exit 1; }
echo "make_patch: REVISION $current to $revision, $(grep -c '^+++ ' eco/dry_revision/patch) files in eco/dry_revision/patch"
