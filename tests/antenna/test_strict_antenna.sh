#!/usr/bin/env bash
# ============================================================================
# test_strict_antenna.sh
# Stricter antenna check against a removed pin diode
# ============================================================================
# usage: test_strict_antenna.sh GDS TOP_DEF PARTITION_DEF PIN SCRATCH
# The whole deck takes over ten minutes on the top, so both runs read a
# window that holds the wires of PIN's net at the top and inside the
# partition. The window with the diode must pass, and without it must fail
# on a net that the window with the diode does not list.

set -uo pipefail

if [ $# -ne 5 ]; then
    echo "usage: test_strict_antenna.sh GDS TOP_DEF PARTITION_DEF PIN SCRATCH" >&2
    exit 2
fi
gds=$1
top_def=$2
partition_def=$3
pin=$4
scratch=$5
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../scripts/antenna/strict_antenna.sh
reader=$here/../../scripts/antenna/read_antenna.py
source "$here/../common/verdicts.sh"
rm -rf "$scratch"
mkdir -p "$scratch"

[ -n "${PYTHON_EXE:-}" ] || { echo "test_strict_antenna: PYTHON_EXE is not set"; exit 2; }
margin=${ANTENNA_LIMIT_MARGIN:-10}

# ----------------------------------------------------------------------------
# Window with and without the diode
# ----------------------------------------------------------------------------

"$PYTHON_EXE" "$here/cut_diode.py" --gds "$gds" --top tacna_cie --def "$top_def" \
    --partition-def "$partition_def" --pin "$pin" --margin "${ANTENNA_TEST_MARGIN:-10}" \
    --clean "$scratch/clean.gds" --fault "$scratch/fault.gds" > "$scratch/cut.log" 2>&1
status=$?
cat "$scratch/cut.log"
if [ $status -ne 0 ]; then
    verdict fail "no window for $pin, see $scratch/cut.log"
    summary test_strict_antenna
    exit 1
fi

"$check" "$scratch/clean.gds" tacna_cie "$scratch/clean" > "$scratch/clean.log" 2>&1
expect_pass "window with the diode" "antenna-strict: PASS" "$scratch/clean.log" $?

"$check" "$scratch/fault.gds" tacna_cie "$scratch/fault" > "$scratch/fault.log" 2>&1
status=$?

# Nets over the bar, by place, in each record
over_bar() {
    awk '/^Ant\./ && $4 > $3 {print $8, $9}' "$1" 2>/dev/null | sort
}
planted=$(comm -13 <(over_bar "$scratch/clean/antenna_strict.txt") <(over_bar "$scratch/fault/antenna_strict.txt"))
if [ $status -ne 0 ] && grep -qE "FAIL, [1-9][0-9]* nets over the bar" "$scratch/fault.log" && [ -n "$planted" ]; then
    verdict ok "window without the diode fails: $(grep '^largest' "$scratch/fault.log" | head -n 1)"
else
    verdict fail "window without the diode: exit $status, no new net over the bar, see $scratch/fault.log"
fi

# ----------------------------------------------------------------------------
# Reports that cannot be read
# ----------------------------------------------------------------------------
# Each is made from the report of the faulty window and must fail.

report=$scratch/fault/antenna.lyrdb
read_report() {
    python3 "$reader" --margin "$margin" --top tacna_cie "$1" > "$1.log" 2>&1
}

expect_unread() {
    local name=$1 file=$2 line=$3
    read_report "$file"
    local status=$?
    if [ $status -ne 0 ] && grep -qE "$line" "$file.log"; then
        verdict ok "$name fails as expected"
    else
        verdict fail "$name: exit $status, missing [$line], see $file.log"
    fi
}

if [ -s "$report" ]; then
    head -c 2000 "$report" > "$scratch/cut_short.lyrdb"
    expect_unread "truncated report" "$scratch/cut_short.lyrdb" "FAIL, cannot read"

    python3 -c 'import re, sys; sys.stdout.write(re.sub(r"\s*<category>\s*<name>Ant.b_Metal3</name>.*?</category>", "",
                open(sys.argv[1]).read(), count=1, flags=re.S))' "$report" > "$scratch/no_section.lyrdb"
    expect_unread "missing section" "$scratch/no_section.lyrdb" "FAIL, report sections missing: Ant.b_Metal3"

    sed '0,/<value>polygon:/s//<value>region:/' "$report" > "$scratch/odd_value.lyrdb"
    expect_unread "unknown value" "$scratch/odd_value.lyrdb" "FAIL, value not understood"

    expect_unread "absent report" "$scratch/absent.lyrdb" "FAIL, cannot read"
else
    verdict fail "the faulty window left no report to alter"
fi

# ----------------------------------------------------------------------------
# Deck runs that cannot finish
# ----------------------------------------------------------------------------

expect_stop() {
    local name=$1 log=$2 line=$3
    shift 3
    "$@" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -qE "$line" "$log"; then
        verdict ok "$name fails as expected"
    else
        verdict fail "$name: exit $status, missing [$line], see $log"
    fi
}

expect_stop "absent GDS" "$scratch/absent.log" "FAIL, no GDS" \
    "$check" "$scratch/absent.gds" tacna_cie "$scratch/absent"

echo "not a layout" > "$scratch/garbage.gds"
expect_stop "unreadable GDS" "$scratch/garbage.log" "FAIL, klayout exit" \
    "$check" "$scratch/garbage.gds" tacna_cie "$scratch/garbage"

# The whole top takes minutes, so 2 s always runs out.
expect_stop "time-out" "$scratch/timeout.log" "FAIL, the deck ran past" \
    env ANTENNA_TIMEOUT=2 "$check" "$gds" tacna_cie "$scratch/timeout"

summary test_strict_antenna
