#!/usr/bin/env bash
# ============================================================================
# make_patch.sh
# Writes the revision dry run's patch
# ============================================================================
# usage: eco/dry_revision/make_patch.sh WORK
# Sets REVISION to 24'h01_03_01 in a copy of the committed files, writes the
# cases again with the reference model and keeps the difference as
# eco/dry_revision/patch.

set -euo pipefail

work=$(realpath -m "$1")
revision="24'h01_03_01"
rm -rf "$work" && mkdir -p "$work/a" "$work/b"
git archive HEAD rtl tests/cases model | tar -x -C "$work/a"
git archive HEAD rtl tests/cases model | tar -x -C "$work/b"

sed -i -E "s/(localparam logic \[23:0\] REVISION = )24'h[0-9a-fA-F_]+;/\1$revision;/" "$work/b/rtl/cie_pkg.sv"
grep -q "REVISION = $revision;" "$work/b/rtl/cie_pkg.sv" || { echo "make_patch: FAIL, no REVISION line"; exit 1; }
(cd "$work/b" && python3 model/make_cases.py --out tests/cases > "$work/cases.log")

# diff marks a difference with exit 1, which is the normal case here.
{
    echo "Metal revision 1 of release 1.3: REVISION reads 0x0001_0301, and the"
    echo "reference model's cases follow. Written by eco/dry_revision/make_patch.sh."
    echo
    (cd "$work" && diff -ruN a b | sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/') || true
} > eco/dry_revision/patch
grep -q '^+++ b/rtl/cie_pkg.sv' eco/dry_revision/patch || { echo "make_patch: FAIL, the package is not in the patch"; exit 1; }
echo "make_patch: $(grep -c '^+++ ' eco/dry_revision/patch) files in eco/dry_revision/patch"
