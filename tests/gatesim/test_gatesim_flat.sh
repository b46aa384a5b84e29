#!/usr/bin/env bash
# ============================================================================
# test_gatesim_flat.sh
# Flat gate simulation against a planted readout fault
# ============================================================================
# usage: test_gatesim_flat.sh SCRATCH TOP_NETLIST PARTITION_NETLIST
# The copy of the partition netlist under SCRATCH has the data and scan
# inputs of the drain register's bit 5 exchanged, and the workload run must
# then fail on mismatching readout words.

set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: test_gatesim_flat.sh SCRATCH TOP_NETLIST PARTITION_NETLIST" >&2
    exit 2
fi
scratch=$1
top_netlist=$2
partition_netlist=$3
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../scripts/gatesim/gatesim_flat.sh
source "$here/../common/verdicts.sh"
rm -rf "$scratch"
mkdir -p "$scratch"

# ----------------------------------------------------------------------------
# Faulty copy
# ----------------------------------------------------------------------------
faulty=$scratch/cie_partition.v
sed '/u_drain\/drain_data\[5\]\$_DFF_P_ /,/;/ {
    s/\.SCD(/.SWAP(/
    s/\.D(/.SCD(/
    s/\.SWAP(/.D(/
}' "$partition_netlist" > "$faulty"

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------
if cmp -s "$partition_netlist" "$faulty"; then
    verdict fail "drain_data[5] swap: the edit changed nothing"
else
    log=$scratch/check.log
    "$check" "$scratch/run" "$top_netlist" "$faulty" -- +test=workload > "$log" 2>&1
    status=$?
    cat "$log"
    if [ $status -ne 0 ] \
            && grep -qE "^gatesim-flat test=workload: FAIL, BENCH FAIL: [0-9]+ mismatches" "$log" \
            && grep -qx "gatesim-flat: FAIL, 1 of 1 runs failed" "$log"; then
        verdict ok "drain_data[5] swap fails as expected"
    else
        verdict fail "drain_data[5] swap: exit $status, see $log"
    fi
fi

summary test_gatesim_flat
