#!/usr/bin/env bash
# ============================================================================
# layout_inputs.sh
# Netlist, constraints and restart stamp of one layout run
# ============================================================================
# usage: layout_inputs.sh RESULTS NETLIST SDC FILE...
# The run starts again from the netlist when the netlist, the constraints or
# any further file (layout scripts, settings) changes in content.

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: layout_inputs.sh RESULTS NETLIST SDC FILE..." >&2
    exit 2
fi
results=$1
netlist=$2
sdc=$3
shift 3

for file in "$netlist" "$sdc" "$@"; do
    [ -r "$file" ] || { echo "layout_inputs: cannot read $file" >&2; exit 1; }
done
mkdir -p "$results"

stamp=$(sha256sum "$netlist" "$sdc" "$@" | sha256sum | cut -d' ' -f1)
if [ "$(cat "$results/inputs.sha" 2>/dev/null)" = "$stamp" ]; then
    exit 0
fi

rm -f "$results"/1_* "$results"/[23]_*
cp "$netlist" "$results/1_2_yosys.v"

# The mode file sources the shared file beside it, which a copy would lose,
# so the flow reads a one-line file that sources it where it stands.
printf 'source %s\n' "$(realpath "$sdc")" > "$results/1_2_yosys.sdc"

echo "$stamp" > "$results/inputs.sha"
