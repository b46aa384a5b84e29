#!/usr/bin/env bash
# ============================================================================
# test_check_revision.sh
# REVISION tie check against planted faults
# ============================================================================
# usage: test_check_revision.sh "COMMAND" NETLIST DEF OUT
# COMMAND runs scripts/check_revision.py with its package and LEF. The check
# must pass on NETLIST and DEF and fail on each planted copy, for the fault
# that was planted.

set -uo pipefail
command=$1
netlist=$2
def=$3
out=$4
plant="python3 $(dirname "$0")/plant_revision.py"
mkdir -p "$out"
status=0

expect() {
    local want=$1 name=$2 pattern=$3 got=0
    shift 3
    $command "$@" > "$out/$name.log" 2>&1 || got=$?
    if [ "$want" = pass ] && [ $got -eq 0 ] && grep -q "^check_revision: PASS" "$out/$name.log"; then
        echo "test_check_revision: $name passes, as it should"
    elif [ "$want" = fail ] && [ $got -ne 0 ] && grep -qE "$pattern" "$out/$name.log"; then
        echo "test_check_revision: $name fails, as it should: $(grep -m1 -E "$pattern" "$out/$name.log")"
    else
        echo "test_check_revision: FAIL $name gave exit $got, expected to $want on $pattern (see $out/$name.log)"
        status=1
    fi
}

# Planted copies
# The folded bit is the lowest high bit of the base release's minor
# number, and the value fault moves bit 0, so both follow the package.
revision=$(sed -n "s/.*REVISION = 24'h\([0-9a-fA-F_]*\);.*/\1/p" rtl/cie_pkg.sv | tr -d _)
[ -n "$revision" ] || { echo "test_check_revision: FAIL, no REVISION in rtl/cie_pkg.sv"; exit 1; }
folded_bit=$(python3 -c "v = 0x$revision; print(next(b for b in range(8, 16) if v >> b & 1))") || exit 1
moved_value=$(python3 -c "print('%06x' % (0x$revision ^ 1))")

$plant folded "$folded_bit" "$netlist" "$out/folded.v" || exit 1
$plant shared 3 "$netlist" "$out/shared.v" || exit 1
$plant rail 16 "$netlist" "$out/rail.v" || exit 1
$plant value 0 "$netlist" "$out/value.v" || exit 1
$plant apart 9 "$def" "$out/apart.def" || exit 1

expect pass clean "" --netlist "$netlist" --def "$def"
expect fail folded "^FAIL netlist bit $folded_bit: no high tie" --netlist "$out/folded.v"
expect fail shared "^FAIL netlist bit 3: 0 of its ties drive a load" --netlist "$out/shared.v"
expect fail rail "^FAIL netlist bit 16: .*joined" --netlist "$out/rail.v"
expect fail value "^FAIL netlist value: ties give $moved_value" --netlist "$out/value.v"
expect fail apart "^FAIL def pairs: bit 9 ties 5[0-9.]+ um apart" --def "$out/apart.def"
expect fail missing "^check_revision: FAIL, cannot read" --netlist "$out/none.v"
exit $status
