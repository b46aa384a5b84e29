#!/usr/bin/env bash
# ============================================================================
# test_slices.sh
# Top floorplan check against registers moved out of their slice or group
# ============================================================================
# usage: test_slices.sh LAYOUT_COMMAND DB CONFIG SCRATCH
# LAYOUT_COMMAND runs a Tcl script in the layout tool. The placed top must
# pass. A copy with one of partition 0's port registers moved beside
# partition 3 must fail the slice rule of partition 0 and no other rule,
# and one with a register of channel group 0 moved there must fail the
# group rule of partition 0 and no other.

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
# Registers moved beside partition 3
# ----------------------------------------------------------------------------
# move_case NAME SELECTOR RULE: SELECTOR is a Tcl condition on the plain
# path, true for the instances that may be moved.
move_case() {
    local name=$1 selector=$2 rule=$3
    cat > "$scratch/move_$name.tcl" <<TCL
read_db $db
source $root/flow/common/query.tcl
source $root/flow/tacna_cie/slices.tcl
set block [ord::get_db_block]
set target [[lindex [find_instances cie_partition u_partition_3] 0] getBBox]
foreach inst [\$block getInsts] {
  set path [plain_path \$inst]
  if {[regexp {_DFF} \$path] && $selector} {
    set box [\$inst getBBox]
    \$inst setLocation [\$box xMin] [expr {([\$target yMin] + [\$target yMax]) / 2}]
    puts "moved \$path"
    break
  }
}
write_db $scratch/moved_$name.odb
TCL
    $layout "$scratch/move_$name.tcl" > "$scratch/move_$name.log" 2>&1
    if ! grep -q "^moved " "$scratch/move_$name.log"; then
        echo "FAIL $name: no register was moved, see $scratch/move_$name.log"
        return 1
    fi
    run_check "$scratch/moved_$name.odb" "$scratch/moved_$name.log"
    local status=$? failures
    failures=$(grep -c "^FAIL " "$scratch/moved_$name.log")
    if [ $status -ne 0 ] && [ "$failures" -eq 1 ] && grep -q "^FAIL $rule:" "$scratch/moved_$name.log"; then
        echo "PASS $name: $(grep '^FAIL ' "$scratch/moved_$name.log")"
        return 0
    fi
    echo "FAIL $name: exit $status, $failures failures, see $scratch/moved_$name.log"
    return 1
}

result=0
move_case slice '[slice_of $path] == 0' "slice of u_partition_0" || result=1
move_case group '[group_of $path] == 0 && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]' \
    "group of u_partition_0" || result=1
exit $result
