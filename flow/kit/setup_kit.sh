#!/usr/bin/env bash
# ============================================================================
# setup_kit.sh
# Run-time copy of the IHP SG13G2 platform and SRAMs
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
target=${1:-build/kit}
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"

platform_source=$FLOW_HOME/platforms/ihp-sg13g2
sram_source=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_views="lef lib gds verilog cdl"
names=$(grep -v -e '^#' -e '^[[:space:]]*$' "$here/withdrawn.txt")

for folder in "$platform_source" "$sram_source"; do
    [ -d "$folder" ] || { echo "setup_kit: missing $folder" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Content key
# ----------------------------------------------------------------------------
# Every source file by path and content, and these scripts.
tree_sums() {
    (cd "$1" && find . \( -type f -o -type l \) -print0 | LC_ALL=C sort -z | xargs -0 sha256sum)
}
key=$( {
    tree_sums "$platform_source"
    tree_sums "$sram_source"
    sha256sum "$here/setup_kit.sh" "$here/withdrawn.txt" "$here/check_withdrawn.sh" | cut -d' ' -f1
} | sha256sum | cut -d' ' -f1)

# The copy counts as current only if its own files still match its manifest.
if [ -f "$target/kit.key" ] && [ "$(cat "$target/kit.key")" = "$key" ] &&
   (cd "$target" && sha256sum --quiet --strict -c manifest.sha256 >/dev/null 2>&1); then
    echo "setup_kit: $target is current ($key)"
    exit 0
fi

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
scratch=$target.new
rm -rf "$scratch"
mkdir -p "$scratch/platform" "$scratch/sram"

# sg13g2_update.py fetches files from the internet and lists every macro of
# the old release, so it is left out. The flow never runs it.
cp -a "$platform_source/." "$scratch/platform/"
rm -f "$scratch/platform/sg13g2_update.py"

for view in $sram_views; do
    mkdir -p "$scratch/sram/$view"
    for file in "$sram_source/$view"/*; do
        base=$(basename "$file")
        skip=0
        for name in $names; do
            case "$base" in "$name"*) skip=1 ;; esac
        done
        [ "$skip" -eq 1 ] && { echo "setup_kit: withdrawn, not copied: $view/$base"; continue; }
        cp -a "$file" "$scratch/sram/$view/"
    done
done

# ----------------------------------------------------------------------------
# Guard and hand-over
# ----------------------------------------------------------------------------
"$here/check_withdrawn.sh" "$scratch"

(cd "$scratch" && find . \( -type f -o -type l \) ! -name manifest.sha256 -print0 |
    LC_ALL=C sort -z | xargs -0 sha256sum > manifest.sha256)
echo "$key" > "$scratch/kit.key"
rm -rf "$target"
mv "$scratch" "$target"
echo "setup_kit: $target written ($key)"
