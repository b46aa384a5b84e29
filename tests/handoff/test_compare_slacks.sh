#!/usr/bin/env bash
# ============================================================================
# test_compare_slacks.sh
# Port slack comparison against planted faults
# ============================================================================
# usage: test_compare_slacks.sh OUT

set -uo pipefail
out=$1
mkdir -p "$out"
compare=scripts/handoff/compare_slacks.py
status=0

expect() {
    local want=$1 name=$2 got=0
    $compare --tolerance 0.05 --label "$name" "$out/model.slacks" "$out/$name.slacks" > "$out/$name.log" 2>&1 || got=$?
    if [ "$want" = pass ] && [ $got -eq 0 ] && grep -q "compare_slacks: PASS" "$out/$name.log"; then
        echo "test_compare_slacks: $name passes, as it should"
    elif [ "$want" = fail ] && [ $got -ne 0 ] && grep -q "compare_slacks: FAIL" "$out/$name.log"; then
        echo "test_compare_slacks: $name fails, as it should: $(grep -m1 'compare_slacks: FAIL' "$out/$name.log")"
    else
        echo "test_compare_slacks: FAIL $name gave exit $got, expected to $want"
        status=1
    fi
}

cat > "$out/model.slacks" <<'END'
clk_core                     -0.969      3.054
corr_i[0]                     6.460     -2.107
rd_data[0]                    0.812      1.204
rst_core_n                    7.809          -
END

# Within the tolerance
sed 's/6.460/6.430/' "$out/model.slacks" > "$out/close.slacks"
expect pass close

# Setup beyond the tolerance
sed 's/0.812/0.712/' "$out/model.slacks" > "$out/setup.slacks"
expect fail setup

# Hold beyond the tolerance
sed 's/-2.107/-2.207/' "$out/model.slacks" > "$out/hold.slacks"
expect fail hold

# A port missing from the netlist
grep -v "^rd_data" "$out/model.slacks" > "$out/missing.slacks"
expect fail missing

# A data port without a timed path
sed 's/ 0.812      1.204/     -          -/' "$out/model.slacks" > "$out/untimed.slacks"
expect fail untimed

# A line that cannot be read
{ cat "$out/model.slacks"; echo "rd_data[1] 0.5"; } > "$out/short.slacks"
expect fail short

if [ $status -eq 0 ]; then
    echo "test_compare_slacks: PASS, 5 faults caught"
fi
exit $status
