#!/usr/bin/env bash
# ============================================================================
# test_routed_nets.sh
# Planted faults for the routed-nets report
# ============================================================================
# usage: test_routed_nets.sh DEF WORK
# A copy of DEF with one wire of one net shifted must show that net alone
# as moved, a copy with that net's load pin taken off must show it as
# rewired, and a copy cut off inside the NETS section must stop the report.

set -euo pipefail

def=$1
work=$2
report="python3 scripts/eco/routed_nets.py"
rm -rf "$work" && mkdir -p "$work"

# Shifted wire
awk '/^NETS /{nets=1} nets && !done && /\+ ROUTED Metal2 \( [0-9]+ /{
        split($0, word, " "); name=prev; sub(/\( [0-9]+ /, "( " word[5] + 480 " "); done=1; print name > "/dev/stderr"}
     nets && /^ *- /{prev=$2} {print}' "$def" > "$work/moved.def" 2> "$work/moved.name"
name=$(cat "$work/moved.name")
[ -n "$name" ] || { echo "test_routed_nets: FAIL, no routed net to shift"; exit 1; }
$report "$def" "$work/moved.def" > "$work/moved.txt"
[ "$(grep -v '^#' "$work/moved.txt")" = "moved    $name" ] \
    || { echo "test_routed_nets: FAIL, a shifted wire of $name was not reported alone"; cat "$work/moved.txt"; exit 1; }

# Pin taken off the same net
awk -v name="$name" '/^NETS /{nets=1} nets && $1 == "-" && $2 == name && !done{sub(/ \( [^()]+ \) \+/, " +"); done=1} {print}' \
    "$def" > "$work/rewired.def"
$report "$def" "$work/rewired.def" > "$work/rewired.txt"
grep -q "^rewired  $name\$" "$work/rewired.txt" \
    || { echo "test_routed_nets: FAIL, a pin taken off $name was not reported"; cat "$work/rewired.txt"; exit 1; }

# Cut off
awk '/^NETS /{nets=1} nets && ++count > 200{exit} {print}' "$def" > "$work/cut.def"
if $report "$def" "$work/cut.def" > "$work/cut.txt" 2>&1; then
    echo "test_routed_nets: FAIL, a DEF cut off in its NETS section was read"; exit 1
fi

echo "test_routed_nets: PASS, shifted wire, lost pin and cut DEF caught ($name)"
