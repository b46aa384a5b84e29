#!/usr/bin/env bash
# ============================================================================
# test_strict_antenna.sh
# Stricter antenna check against a removed pin diode
# ============================================================================
# usage: test_strict_antenna.sh GDS TOP_DEF PARTITION_DEF PIN CLEAN_RECORD SCRATCH
# CLEAN_RECORD is the check's record of GDS, which must pass. A copy of the
# whole GDS without the diode on PIN's net, or without every partition pin
# diode when PIN is all, must fail on a net over the bar.
# The check's reader and runner must also fail on reports and runs that
# they cannot finish.

set -uo pipefail

if [ $# -ne 6 ]; then
    echo "usage: test_strict_antenna.sh GDS TOP_DEF PARTITION_DEF PIN CLEAN_RECORD SCRATCH" >&2
    exit 2
fi
gds=$1
top_def=$2
partition_def=$3
pin=$4
clean_record=$5
scratch=$6
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../scripts/antenna/strict_antenna.sh
reader=$here/../../scripts/antenna/read_antenna.py
source "$here/../common/verdicts.sh"
rm -rf "$scratch"
mkdir -p "$scratch"

[ -n "${PYTHON_EXE:-}" ] || { echo "test_strict_antenna: PYTHON_EXE is not set"; exit 2; }
margin=${ANTENNA_LIMIT_MARGIN:-10}

# ----------------------------------------------------------------------------
# Whole top with and without the diode
# ----------------------------------------------------------------------------

if grep -q "^antenna-strict: PASS" "$clean_record" 2>/dev/null; then
    verdict ok "top with every diode passes: $(grep '^count' "$clean_record" | head -n 1)"
else
    verdict fail "top with every diode: no passing record in $clean_record"
fi

"$PYTHON_EXE" "$here/cut_diode.py" --gds "$gds" --top tacna_cie --def "$top_def" \
    --partition-def "$partition_def" --pin "$pin" --fault "$scratch/fault.gds" > "$scratch/cut.log" 2>&1
status=$?
cat "$scratch/cut.log"
if [ $status -ne 0 ]; then
    verdict fail "no copy without the diodes of $pin, see $scratch/cut.log"
    summary test_strict_antenna
    exit 1
fi

"$check" "$scratch/fault.gds" tacna_cie "$scratch/fault" > "$scratch/fault.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -qE "FAIL, [1-9][0-9]* nets? over the bar, 0 other items" "$scratch/fault.log"; then
    verdict ok "top without the diodes of $pin fails: $(grep '^largest' "$scratch/fault.log" | head -n 1)"
else
    verdict fail "top without the diodes of $pin: exit $status, see $scratch/fault.log"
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
