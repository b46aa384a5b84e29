#!/usr/bin/env bash
# ============================================================================
# test_gds_lef.sh
# GDS against LEF check on the real views and on planted LEF faults
# ============================================================================
# usage: test_gds_lef.sh LEF GDS TOP MAP SCRATCH
# PYTHON_EXE names the Python with the klayout module. The check must pass
# on LEF and GDS as they are, and fail with the expected lines on each
# faulty copy of the LEF that this test writes into SCRATCH: a signal pin's
# rectangle moved by 5 um along its edge, the same pin renamed, and the SIZE
# 1 um wider. The GDS is never copied.

set -euo pipefail

if [ $# -ne 5 ]; then
    echo "usage: test_gds_lef.sh LEF GDS TOP MAP SCRATCH" >&2
    exit 2
fi
lef=$1
gds=$2
top=$3
map=$4
scratch=$5
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../scripts/handoff/check_gds_lef.py
[ -n "${PYTHON_EXE:-}" ] || { echo "test_gds_lef: PYTHON_EXE is not set (the Python with klayout)"; exit 2; }
mkdir -p "$scratch"
caught=0
status=0

# run NAME LEF: the check on LEF into SCRATCH/NAME.log; sets code and prints the time
run() {
    local start=$EPOCHREALTIME
    code=0
    "$PYTHON_EXE" "$check" --map "$map" --lef "$2" --gds "$gds" --top "$top" > "$scratch/$1.log" 2>&1 || code=$?
    echo "test_gds_lef: $1 took $(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }') s"
}

# expect_fail NAME LEF "FIXED TEXT[|FIXED TEXT...]"...: each argument is a
# line of the log that holds all of its |-separated fragments
expect_fail() {
    local name=$1 file=$2 missing="" line fragment matches
    shift 2
    run "$name" "$file"
    for line in "$@"; do
        matches=$(cat "$scratch/$name.log")
        IFS='|' read -ra fragments <<< "$line"
        for fragment in "${fragments[@]}"; do
            matches=$(grep -F -- "$fragment" <<< "$matches" || true)
        done
        [ -n "$matches" ] || missing="$missing [$line]"
    done
    if [ $code -eq 1 ] && [ -z "$missing" ]; then
        caught=$((caught + 1))
        echo "test_gds_lef: $name fails, as it should: $(grep -m1 '^FAIL' "$scratch/$name.log")"
    else
        status=1
        echo "test_gds_lef: FAIL $name gave exit $code, missing$missing, see $scratch/$name.log"
    fi
}

# The faulty copies; prints the name of the signal pin that they change,
# the first one with a single rectangle.
pin=$("$PYTHON_EXE" - "$lef" "$top" "$scratch" <<'EOF'
import re
import sys

lef, top, scratch = sys.argv[1:]
text = open(lef).read()
macro = re.search(rf"^MACRO {re.escape(top)}\s.*?^END {re.escape(top)}\s", text, re.M | re.S)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(), re.M)
width = float(size.group(1))
for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END (\S+)\n", macro.group(), re.M | re.S):
    rects = list(re.finditer(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(2)))
    if pin.group(1) == pin.group(3) and not re.search(r"USE (POWER|GROUND)", pin.group(2)) and len(rects) == 1:
        break
name, rect = pin.group(1), rects[0]
x1, y1, x2, y2 = map(float, rect.groups())
# Along the edge that the pin sits on, so that it leaves its own wire
dx, dy = (0, 5) if x1 <= 0 or x2 >= width else (5, 0)
base = macro.start() + pin.start(2)
moved = f"RECT  {x1 + dx:g} {y1 + dy:g} {x2 + dx:g} {y2 + dy:g} ;"
open(f"{scratch}/moved.lef", "w").write(text[:base + rect.start()] + moved + text[base + rect.end():])
renamed = macro.group()[pin.start():pin.end()].replace(f"PIN {name}\n", f"PIN {name}_renamed\n") \
    .replace(f"END {name}\n", f"END {name}_renamed\n")
start = macro.start() + pin.start()
open(f"{scratch}/renamed.lef", "w").write(text[:start] + renamed + text[start + len(pin.group()):])
at = macro.start() + size.start(1)
open(f"{scratch}/size.lef", "w").write(text[:at] + f"{width + 1:g}" + text[macro.start() + size.end(1):])
print(name)
EOF
)

run clean "$lef"
if [ $code -eq 0 ] && grep -q "^check_gds_lef: PASS" "$scratch/clean.log"; then
    echo "test_gds_lef: clean passes, as it should: $(tail -1 "$scratch/clean.log")"
else
    status=1
    echo "test_gds_lef: FAIL clean gave exit $code, see $scratch/clean.log"
fi

expect_fail moved "$scratch/moved.lef" \
    "FAIL pin $pin: RECT|has no label \"$pin\" on it" \
    "FAIL pin $pin: RECT|not covered by metal"
expect_fail renamed "$scratch/renamed.lef" \
    "FAIL pin ${pin}_renamed: RECT|has no label \"${pin}_renamed\" on it" \
    "FAIL label $pin: names no LEF pin"
expect_fail size "$scratch/size.lef" \
    "FAIL outline:"

if [ $status -eq 0 ] && [ $caught -eq 3 ]; then
    echo "test_gds_lef: PASS, $caught faults caught"
else
    echo "test_gds_lef: FAIL, $caught of 3 faults caught"
    exit 1
fi
