#!/usr/bin/env bash
# ============================================================================
# stage_inputs.sh
# Restart stamp of one layout stage after placement
# ============================================================================
# usage: stage_inputs.sh RESULTS STAGE FILE...
# When the content of a stage's hooks changes, the stage's results are
# removed, so that the flow redoes that stage and, by date, every later one.

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: stage_inputs.sh RESULTS STAGE FILE..." >&2
    exit 2
fi
results=$1
stage=$2
shift 2

for file in "$@"; do
    [ -r "$file" ] || { echo "stage_inputs: cannot read $file" >&2; exit 1; }
done
mkdir -p "$results"

stamp=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ "$(cat "$results/stage_$stage.sha" 2>/dev/null)" = "$stamp" ]; then
    exit 0
fi

rm -f "$results/${stage}"_*
echo "$stamp" > "$results/stage_$stage.sha"
