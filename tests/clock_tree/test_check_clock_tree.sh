#!/usr/bin/env bash
# ============================================================================
# test_check_clock_tree.sh
# Clock tree check against a planted late strip clock
# ============================================================================
# usage: test_check_clock_tree.sh "CHECK" "PLANT" DB OUT
# CHECK runs scripts/check_clock_tree.tcl and PLANT a Tcl script in the
# layout tool, both with CORNER, LIB_FILES, SPEF_FILE and SDC_FILE set in
# the environment. The check
# must pass on DB and fail on the lead of bank 0's I strip once two buffers
# stand in front of its A_CLK.

set -uo pipefail

if [ $# -ne 4 ]; then
    echo "usage: test_check_clock_tree.sh CHECK PLANT DB OUT" >&2
    exit 2
fi
check=$1
plant=$2
database=$3
out=$4
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
status=0

DB_FILE=$database PLANTED_DB=$out/planted.odb bash -c "$plant $here/plant_late_strip.tcl" > "$out/plant.log" 2>&1 \
    || { echo "test_check_clock_tree: FAIL, the fault could not be planted, see $out/plant.log"; exit 1; }

DB_FILE=$database bash -c "$check" > "$out/clean.log" 2>&1
if [ $? -eq 0 ]; then
    echo "test_check_clock_tree: the final database passes, as it should"
else
    echo "test_check_clock_tree: FAIL, the final database fails, see $out/clean.log"
    status=1
fi

DB_FILE=$out/planted.odb bash -c "$check" > "$out/planted.log" 2>&1
if [ $? -ne 0 ] && grep -q "^FAIL lead u_bank0_i" "$out/planted.log"; then
    echo "test_check_clock_tree: the late strip clock fails, as it should"
    grep "^FAIL lead" "$out/planted.log"
else
    echo "test_check_clock_tree: FAIL, the late strip clock was not found, see $out/planted.log"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "test_check_clock_tree: 2 passed, 0 failed"
fi
exit $status
