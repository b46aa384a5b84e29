#!/usr/bin/env bash
# ============================================================================
# test_read_bounds.sh
# Read-back bounds derivation against planted faults
# ============================================================================
# usage: test_read_bounds.sh "READ" FOLDER CASE OUT
# FOLDER holds the comparison's slack files of CASE and, in bounds/, its
# sessions, driver file and terms. READ runs scripts/handoff/read_timing.tcl
# in the view writer's timer, with the case's LIB_FILES, DB_FILE, SPEF_FILE
# and SDC_FILE in the environment. Each fault goes into a copy, and the
# untouched copy must pass.

set -uo pipefail

if [ $# -ne 4 ]; then
    echo "usage: test_read_bounds.sh \"READ\" FOLDER CASE OUT" >&2
    exit 2
fi
reader=$1
folder=$2
case=$3
out=$4
bounds=scripts/handoff/read_bounds.py
rm -rf "$out"
mkdir -p "$out"
status=0
caught=0

report() {
    local want=$1 name=$2 got=$3 text=${4:-}
    if [ "$want" = pass ] && [ "$got" -eq 0 ] && grep -q "^read_bounds: PASS" "$out/$name.log"; then
        echo "test_read_bounds: $name passes, as it should"
    elif [ "$want" = fail ] && [ "$got" -ne 0 ] && grep -q -- "$text" "$out/$name.log"; then
        echo "test_read_bounds: $name fails, as it should: $(grep -m1 -- "$text" "$out/$name.log")"
        caught=$((caught + 1))
    else
        echo "test_read_bounds: FAIL $name gave exit $got, expected to $want"
        status=1
    fi
}

# copy NAME: the case's comparison files and terms in a folder of its own
copy() {
    mkdir -p "$out/$1/bounds"
    cp "$folder/model.$case.slacks" "$folder/netlist.$case.slacks" "$out/$1/"
    cp "$folder/bounds/$case.terms" "$out/$1/bounds/"
}

# derive WANT NAME TEXT [OPTIMISTIC PESSIMISTIC]: the bounds from the copy NAME
derive() {
    local got=0
    $bounds derive --folder "$out/$2" --optimistic "${4:-0.039}" --pessimistic "${5:-0.048}" "$case" \
        > "$out/$2.log" 2>&1 || got=$?
    report "$1" "$2" $got "${3:-}"
}

# terms WANT NAME TEXT TIMER IDEAL: terms of the case with the two sessions given
terms() {
    local got=0
    $bounds terms --label "$case" --constraints "$folder/netlist.$case.sdc" --out "$out/$2.terms" \
        "$folder/netlist.$case.slacks" "$4" "$5" "$folder/model.$case.slacks" > "$out/$2.log" 2>&1 || got=$?
    report "$1" "$2" $got "${3:-}"
}

timer=$folder/bounds/timer.$case.slacks
ideal=$folder/bounds/ideal.$case.slacks
terms_file=bounds/$case.terms
port=$(awk 'NR == 1 { print $1 }' "$folder/$terms_file")

# Untouched copies
copy control
derive pass control

# Comparison bounds tighter than the derived ones
derive fail control "bound exceeds the comparison's" 0.001 0.001
terms pass terms_control "" "$timer" "$ideal"

# A data port without terms
copy missing_port
awk -v port="$port" '!($1 == port && $2 == "setup")' "$folder/$terms_file" > "$out/missing_port/$terms_file"
derive fail missing_port "$port setup has no terms"

# Terms that miss the difference by 0.002 ns
copy not_adding
awk -v port="$port" '$1 == port && $2 == "hold" { $3 = sprintf("%+.3f", $3 + 0.002) } { print }' \
    "$folder/$terms_file" > "$out/not_adding/$terms_file"
derive fail not_adding "$port hold terms add up to"

# A line that cannot be read
copy short_line
echo "$port setup +0.001" >> "$out/short_line/$terms_file"
derive fail short_line "is not 'port check timer drive table'"

# A term that is no number
copy not_number
awk -v port="$port" '$1 == port && $2 == "setup" { $4 = "+0.0O1" } { print }' \
    "$folder/$terms_file" > "$out/not_number/$terms_file"
derive fail not_number "is no number"

# Missing terms and a missing side of the comparison
copy missing_terms
rm "$out/missing_terms/$terms_file"
derive fail missing_terms "No such file"
copy missing_netlist
rm "$out/missing_netlist/netlist.$case.slacks"
derive fail missing_netlist "No such file"

# A session without a port, one that leaves a check untimed, and one missing
grep -v "^$port " "$timer" > "$out/timer_port.slacks"
terms fail terms_port "$port is missing from a session" "$out/timer_port.slacks" "$ideal"
awk -v port="$port" '$1 == port { $3 = "-" } { print }' "$ideal" > "$out/ideal_untimed.slacks"
terms fail terms_untimed "$port hold is timed in some sessions only" "$timer" "$out/ideal_untimed.slacks"
terms fail terms_session "No such file" "$timer" "$out/absent.slacks"

# A driver file without the clock port, and one with a short line
drive=$folder/bounds/drive.$case.txt
ideal_read() {
    local got=0
    BOUNDARY_SDC=$out/$1.sdc SLACKS_FILE=$out/$1.slacks DRIVE_FILE=$out/$1.txt $reader > "$out/$1.log" 2>&1 || got=$?
    report fail "$1" $got "$2"
}
grep -v "^clk_" "$drive" > "$out/drive_clock.txt"
clock=$(grep -m1 -o "^clk_[^ ]*" "$drive")
ideal_read drive_clock "read_timing: FAIL no driver slew for $clock"
{ cat "$drive"; echo "$port data 0.01"; } > "$out/drive_short.txt"
ideal_read drive_short "read_timing: FAIL drive line not read"

if [ $status -eq 0 ]; then
    echo "test_read_bounds: PASS, $caught faults caught"
fi
exit $status
