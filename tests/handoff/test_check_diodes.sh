#!/usr/bin/env bash
# ============================================================================
# test_check_diodes.sh
# Planted faults for the diode check
# ============================================================================
# usage: test_check_diodes.sh CHECK DEF PHYSICAL_NETLIST FLOW_NETLIST WORK
# The physical netlist must pass. The flow's netlist, a copy of the
# physical netlist without its first diode and a copy with that diode on
# the net of the second must each fail, naming the diode.

set -uo pipefail

check=$1
def=$2
physical=$3
flow=$4
work=$5
rm -rf "$work" && mkdir -p "$work"
status=0

# $1 case, $2 netlist, $3 expected result (pass, or a line the report must hold)
run_case() {
    local name=$1 netlist=$2 expected=$3 result=0
    $check --def "$def" --netlist "$netlist" > "$work/$name.txt" 2>&1 || result=$?
    if [ "$expected" = pass ] && [ $result -eq 0 ]; then
        echo "PASS $name passes"
    elif [ "$expected" != pass ] && [ $result -ne 0 ] && grep -qE "$expected" "$work/$name.txt"; then
        echo "PASS $name fails: $(grep -m 1 -E "$expected" "$work/$name.txt" | sed 's/^ *//')"
    else
        echo "FAIL $name: exit $result, see $work/$name.txt"
        status=1
    fi
}

# First two diodes of the physical netlist and the second one's net
read -r first second second_net < <(python3 - "$physical" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
found = re.findall(r"^\s*sg13g2_antennanp\s+(\\\S+\s|\S+)\s*\(\.A\(([^()]*)\)\);", text, re.M)
if len(found) < 2:
    sys.exit(1)
print(found[0][0].strip(), found[1][0].strip(), found[1][1].strip())
PYTHON
) || { echo "FAIL fewer than two diodes in $physical"; exit 1; }

run_case physical "$physical" pass
run_case flow "$flow" "^missing [1-9]"

python3 - "$physical" "$work/taken_out.v" "$first" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
pattern = r"\n\s*sg13g2_antennanp\s+" + re.escape(sys.argv[3]) + r"\s*\(.*?\);"
text, count = re.subn(pattern, "", text, count=1, flags=re.S)
if count != 1:
    sys.exit("no diode %s" % sys.argv[3])
open(sys.argv[2], "w").write(text)
PYTHON
run_case taken_out "$work/taken_out.v" "missing +${first#\\}"

python3 - "$physical" "$work/other_net.v" "$first" "$second_net" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
pattern = r"(\n\s*sg13g2_antennanp\s+" + re.escape(sys.argv[3]) + r"\s*\(\.A\()[^()]*(\)\);)"
text, count = re.subn(pattern, lambda m: m.group(1) + sys.argv[4] + " " + m.group(2), text, count=1)
if count != 1:
    sys.exit("no diode %s" % sys.argv[3])
open(sys.argv[2], "w").write(text)
PYTHON
run_case other_net "$work/other_net.v" "other net +${first#\\}"

[ $status -eq 0 ] && echo "test_check_diodes: PASS" || echo "test_check_diodes: FAIL"
exit $status
