#!/usr/bin/env bash
# ============================================================================
# strict_antenna.sh
# Stricter antenna check of a merged GDS
# ============================================================================
# usage: strict_antenna.sh GDS TOPCELL OUT_DIR
# ANTENNA_LIMIT_MARGIN, ANTENNA_THREADS and ANTENNA_TIMEOUT come from the
# Makefile. The record is OUT_DIR/antenna_strict.txt.

set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: strict_antenna.sh GDS TOPCELL OUT_DIR" >&2
    exit 2
fi
gds=$1
top=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
margin=${ANTENNA_LIMIT_MARGIN:-10}
threads=${ANTENNA_THREADS:-4}
limit_s=${ANTENNA_TIMEOUT:-3600}
kit_deck=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

fail() {
    echo "antenna-strict: FAIL, $1"
    exit 1
}

# KLayout takes a relative report path from the layout's folder, so every
# path is made absolute.
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
record=$out/antenna_strict.txt
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/deck.log" "$record"

# ----------------------------------------------------------------------------
# Inputs and deck
# ----------------------------------------------------------------------------

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$kit_deck" ] || fail "no antenna deck at $kit_deck"
[ -s "$gds" ] || fail "no GDS at $gds"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
command -v klayout > /dev/null || fail "klayout is not on PATH"
command -v timeout > /dev/null || fail "timeout is not on PATH"

python3 "$here/strict_deck.py" "$kit_deck" "$out/strict.drc" || fail "the deck could not be built"

# ----------------------------------------------------------------------------
# Deck run
# ----------------------------------------------------------------------------

echo "antenna-strict: $gds ($top), $threads threads, limit ${limit_s} s"
start=$(date +%s)
timeout --kill-after=60 "$limit_s" klayout -b -r "$out/strict.drc" \
    -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd log="$out/deck.log" > "$out/klayout.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    fail "the deck ran past ${limit_s} s, see $out/klayout.log"
fi
if [ $status -ne 0 ]; then
    tail -n 5 "$out/klayout.log"
    fail "klayout exit $status after ${seconds} s, see $out/klayout.log"
fi
[ -s "$out/antenna.lyrdb" ] || fail "the deck wrote no report, see $out/klayout.log"

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

python3 "$here/read_antenna.py" --margin "$margin" --seconds "$seconds" --gds "$gds" --top "$top" \
    "$out/antenna.lyrdb" > "$record.tmp" 2>&1
status=$?
mv "$record.tmp" "$record"
grep -E "^(largest|count|seconds)" "$record"

if [ $status -eq 0 ] && grep -q "^antenna-strict: PASS" "$record"; then
    grep "^antenna-strict: PASS" "$record"
    exit 0
fi
grep "^antenna-strict: FAIL" "$record" && exit 1
fail "the report reader stopped, see $record"
