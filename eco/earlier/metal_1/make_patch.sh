#!/usr/bin/env bash
# ============================================================================
# make_patch.sh
# Writes metal revision 1's patch from its edited tree
# ============================================================================
# usage: eco/metal_1/make_patch.sh TREE WORK
# TREE is a commit or branch that holds the edited RTL, reference model and
# cases. The release files come from RELEASE, by default HEAD.
# The edited model must write the edited cases exactly, and the difference
# of the three folders is kept as eco/metal_1/patch.

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: eco/metal_1/make_patch.sh TREE WORK" >&2
    exit 2
fi
tree=$1
work=$(realpath -m "$2")
release=${RELEASE:-HEAD}
folders=(rtl model tests/cases)
for commit in "$tree" "$release"; do
    git rev-parse --verify -q "$commit^{commit}" > /dev/null || { echo "make_patch: FAIL, no commit $commit"; exit 1; }
done
rm -rf "$work" && mkdir -p "$work/a" "$work/b"
git archive "$release" "${folders[@]}" | tar -x -C "$work/a"
git archive "$tree" "${folders[@]}" | tar -x -C "$work/b"

# the edited cases are the edited model's
(cd "$work/b" && python3 model/make_cases.py --out tests/cases --check) > "$work/cases.log" \
    || { tail -n 5 "$work/cases.log"; echo "make_patch: FAIL, the cases of $tree are not its model's"; exit 1; }

# diff marks a difference with exit 1, which is the normal case here.
{
    echo "Metal revision 1 of release 1.3 (REVISION 0x0001_0301). Input samples"
    echo "refused outside RUN are not counted in DROPS, and the missed-step flag"
    echo "is set only when a sample takes an overflowed step count. The reference"
    echo "model and its cases follow. Written by eco/metal_1/make_patch.sh from"
    echo "an edited tree of release 1.3."
    echo
    (cd "$work" && diff -ruN a b | sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/') || true
} > eco/metal_1/patch

for file in rtl/cie_pkg.sv rtl/cie_ingress.sv rtl/cie_slot.sv model/cie_model.py; do
    grep -q "^+++ b/$file$" eco/metal_1/patch || { echo "make_patch: FAIL, $file is not in the patch"; exit 1; }
done
echo "make_patch: $(grep -c '^+++ ' eco/metal_1/patch) files in eco/metal_1/patch"
