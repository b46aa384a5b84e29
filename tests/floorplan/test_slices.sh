#!/usr/bin/env bash
# ============================================================================
# test_slices.sh
# Top floorplan check against a register moved out of its slice
# ============================================================================
# usage: test_slices.sh LAYOUT_COMMAND DB CONFIG SCRATCH
# LAYOUT_COMMAND runs a Tcl script in the layout tool. The placed top must
# pass, and a copy with one of partition 0's port registers moved beside
# partition 3 must fail the slice rule of partition 0 and no other rule.

set -uo pipefail

if [ $# -ne 4 ]; then
    echo "usage: test_slices.sh LAYOUT_COMMAND DB CONFIG SCRATCH" >&2
    exit 2
fi
layout=$1
db=$2
config=$3
scratch=$4
mkdir -p "$scratch"
root=$(cd "$(dirname "$0")/../.." && pwd)

run_check() {
    LEVEL=tacna_cie DB_FILE=$1 CONFIG=$config CHAINS=stitched \
        $layout "$root/scripts/check_floorplan.tcl" > "$2" 2>&1
}

# ----------------------------------------------------------------------------
# Placed top
# ----------------------------------------------------------------------------
run_check "$db" "$scratch/placed.log"
status=$?
if [ $status -ne 0 ] || ! grep -q "0 failed" "$scratch/placed.log"; then
    echo "FAIL placed top: exit $status, see $scratch/placed.log"
    exit 1
fi
echo "PASS placed top passes"

# ----------------------------------------------------------------------------
# Register moved out of slice 0
# ----------------------------------------------------------------------------
cat > "$scratch/move.tcl" <<TCL
read_db $db
source $root/flow/common/query.tcl
source $root/flow/tacna_cie/slices.tcl
set block [ord::get_db_block]
set target [[lindex [find_instances cie_partition u_partition_3] 0] getBBox]
foreach inst [\$block getInsts] {
  if {[slice_of [plain_path \$inst]] == 0} {
    set box [\$inst getBBox]
    \$inst setLocation [\$box xMin] [expr {([\$target yMin] + [\$target yMax]) / 2}]
    puts "moved [plain_path \$inst]"
    break
  }
}
write_db $scratch/moved.odb
TCL
$layout "$scratch/move.tcl" > "$scratch/move.log" 2>&1
if ! grep -q "^moved " "$scratch/move.log"; then
    echo "FAIL no register of slice 0 was moved, see $scratch/move.log"
    exit 1
fi

run_check "$scratch/moved.odb" "$scratch/moved.log"
status=$?
failures=$(grep -c "^FAIL " "$scratch/moved.log")
if [ $status -ne 0 ] && [ "$failures" -eq 1 ] && grep -q "^FAIL slice of u_partition_0:" "$scratch/moved.log"; then
    echo "PASS moved register fails the slice rule: $(grep '^FAIL ' "$scratch/moved.log")"
    exit 0
fi
echo "FAIL moved register: exit $status, $failures failures, see $scratch/moved.log"
exit 1
