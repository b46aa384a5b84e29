#!/usr/bin/env bash
# ============================================================================
# test_view_fault.sh
# One hand-off comparison against a planted view fault
# ============================================================================
# usage: test_view_fault.sh "READ" "COMPARE" VIEW PORT CHECK SHIFT NETLIST OUT
# READ runs scripts/handoff/read_timing.tcl on the view with LEF_FILES,
# NETLIST_FILE, SDC_FILE and CELL_LIB (the corner's cell Liberty) in the
# environment. COMPARE is compare_slacks.py with its bounds and label, and
# NETLIST the netlist's slack file of the same case. The comparison must
# fail on a copy of VIEW whose CHECK tables at PORT are moved by SHIFT ns,
# and at that port and check alone.

set -uo pipefail

if [ $# -ne 8 ]; then
    echo "usage: test_view_fault.sh \"READ\" \"COMPARE\" VIEW PORT CHECK SHIFT NETLIST OUT" >&2
    exit 2
fi
reader=$1
compare=$2
view=$3
port=$4
check=$5
shift_ns=$6
netlist=$7
out=$8
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
name=$(basename "$out")

# A constraint moved up takes slack from the view.
side=$(awk -v shift="$shift_ns" 'BEGIN { print (shift > 0) ? "pessimistic" : "optimistic" }')

"$here/plant_view_fault.py" --pin "$port" --check "$check" --shift "$shift_ns" "$view" "$out/view.lib" \
    > "$out/plant.log" 2>&1 || { echo "test_view_fault: FAIL $name: $(tail -n 1 "$out/plant.log")"; exit 1; }

LIB_FILES="$CELL_LIB $out/view.lib" BOUNDARY_SDC=$out/boundary.sdc SLACKS_FILE=$out/model.slacks \
    $reader > "$out/read.log" 2>&1 || { echo "test_view_fault: FAIL $name: the faulty view was not read"; exit 1; }

code=0
$compare "$out/model.slacks" "$netlist" > "$out/compare.log" 2>&1 || code=$?
failures=$(grep -c "^compare_slacks: FAIL [^ ]*: " "$out/compare.log")
wanted=$(grep -c "^compare_slacks: FAIL [^ ]*: $port $check is .* $side, beyond" "$out/compare.log")
if [ $code -ne 0 ] && [ "$failures" -eq 1 ] && [ "$wanted" -eq 1 ]; then
    echo "test_view_fault: $name fails, as it should: $(grep -m1 "compare_slacks: FAIL .*: $port" "$out/compare.log")"
else
    echo "test_view_fault: FAIL $name gave exit $code with $failures failure lines, expected one $side $check failure at $port"
    exit 1
fi
