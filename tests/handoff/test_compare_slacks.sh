#!/usr/bin/env bash
# ============================================================================
# test_compare_slacks.sh
# Port slack comparison against planted faults
# ============================================================================
# usage: test_compare_slacks.sh OUT OPTIMISTIC PESSIMISTIC
# OPTIMISTIC and PESSIMISTIC are the comparison's bounds in ns. Each fault
# lies 0.005 ns beyond its bound, and each slack that must pass 0.005 ns
# inside it.

set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: test_compare_slacks.sh OUT OPTIMISTIC PESSIMISTIC" >&2
    exit 2
fi
out=$1
optimistic=$2
pessimistic=$3
mkdir -p "$out"
compare=scripts/handoff/compare_slacks.py
status=0
caught=0

expect() {
    local want=$1 name=$2 text=${3:-} got=0
    $compare --optimistic "$optimistic" --pessimistic "$pessimistic" --label "$name" \
        "$out/model.slacks" "$out/$name.slacks" > "$out/$name.log" 2>&1 || got=$?
    if [ "$want" = pass ] && [ $got -eq 0 ] && grep -q "compare_slacks: PASS" "$out/$name.log"; then
        echo "test_compare_slacks: $name passes, as it should"
    elif [ "$want" = fail ] && [ $got -ne 0 ] && grep -q "compare_slacks: FAIL $name: .*$text" "$out/$name.log"; then
        echo "test_compare_slacks: $name fails, as it should: $(grep -m1 'compare_slacks: FAIL' "$out/$name.log")"
        caught=$((caught + 1))
    else
        echo "test_compare_slacks: FAIL $name gave exit $got, expected to $want"
        status=1
    fi
}

# netlist NAME PORT COLUMN OFFSET: the view's slacks with one netlist slack
# moved by OFFSET ns (COLUMN 2 is setup, 3 is hold). A netlist slack below
# the view's leaves the view optimistic.
netlist() {
    awk -v port="$2" -v column="$3" -v offset="$4" \
        '$1 == port { $column = sprintf("%.3f", $column + offset) } { print }' \
        "$out/model.slacks" > "$out/$1.slacks"
}

cat > "$out/model.slacks" <<'END'
clk_core                     -0.969      3.054
corr_i[0]                     6.460     -2.107
corr_valid                    5.174     -2.074
rd_data[0]                    0.812      1.204
rst_core_n                    7.809          -
END

inside_optimistic=$(awk -v bound="$optimistic" 'BEGIN { print -(bound - 0.005) }')
beyond_optimistic=$(awk -v bound="$optimistic" 'BEGIN { print -(bound + 0.005) }')
inside_pessimistic=$(awk -v bound="$pessimistic" 'BEGIN { print bound - 0.005 }')
beyond_pessimistic=$(awk -v bound="$pessimistic" 'BEGIN { print bound + 0.005 }')

# Inside both bounds
netlist optimistic_inside rd_data[0] 2 "$inside_optimistic"
expect pass optimistic_inside
netlist pessimistic_inside corr_valid 3 "$inside_pessimistic"
expect pass pessimistic_inside

# Setup beyond the optimistic bound
netlist optimistic_setup rd_data[0] 2 "$beyond_optimistic"
expect fail optimistic_setup "rd_data\[0\] setup is .* optimistic"

# Hold beyond the pessimistic bound
netlist pessimistic_hold corr_valid 3 "$beyond_pessimistic"
expect fail pessimistic_hold "corr_valid hold is .* pessimistic"

# A port missing from the netlist
grep -v "^rd_data" "$out/model.slacks" > "$out/missing.slacks"
expect fail missing "rd_data\[0\] is in one view only"

# A data port without a timed path
sed 's/ 0.812      1.204/     -          -/' "$out/model.slacks" > "$out/untimed.slacks"
expect fail untimed "in one view only"

# A line that cannot be read
{ cat "$out/model.slacks"; echo "rd_data[1] 0.5"; } > "$out/short.slacks"
expect fail short "is not 'port setup hold'"

# A slack that is no number
sed 's/-2.107/-2.1O7/' "$out/model.slacks" > "$out/number.slacks"
expect fail number "for a slack"

# An empty file
: > "$out/empty.slacks"
expect fail empty "holds no port"

if [ $status -eq 0 ]; then
    echo "test_compare_slacks: PASS, $caught faults caught"
fi
exit $status
