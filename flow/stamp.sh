#!/usr/bin/env bash
# ============================================================================
# stamp.sh
# Content stamp that changes only with its inputs
# ============================================================================
# A stage depends on its stamp, so make redoes it when the content of an
# input changes and never for a date alone.

set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: stamp.sh STAMP FILE... [-- WORD...]" >&2
    exit 2
fi
stamp=$1
shift

files=()
words=()
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        words=("$@")
        break
    fi
    files+=("$1")
    shift
done

for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done

content=$( { sha256sum "${files[@]}"; printf '%s\n' "${words[@]+"${words[@]}"}"; } )
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$content" ]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$content" > "$stamp"
fi
