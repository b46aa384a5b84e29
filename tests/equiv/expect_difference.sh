#!/usr/bin/env bash
# ============================================================================
# expect_difference.sh
# Passes when a proof fails inside the planted cone
# ============================================================================

set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: expect_difference.sh VERDICT REPORT_JSON CONE COMMAND..." >&2
    exit 2
fi
verdict=$1
report=$2
cone=$3
shift 3

[ -s "$cone" ] || { echo "FAIL: no cone in $cone"; exit 1; }
rm -f "$report"
"$@" > "$verdict" 2>&1
status=$?

# The run must fail, and its report must show compare points whose values
# differ, every one of them in the forward cone of the planted change. A
# refused job, a crash or a point outside the cone fails this test.
if [ $status -eq 0 ]; then
    echo "FAIL: the planted difference was proven equivalent"
    exit 1
fi
python3 - "$report" "$cone" <<'PYTHON'
import json, re, sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    sys.exit("FAIL: no report to read (%s)" % error)

# Cone lines are pins of the design as read: a register's data pin
# (NAME$CELL/PIN), a box or cell pin (INSTANCE/PIN) or an output port.
cone = set()
endpoints = 0
for line in open(sys.argv[2]):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    endpoints += 1
    if "$" in line:
        cone.add(line.split("$")[0])
    else:
        cone.add(line)
        cone.add(line.rsplit("/", 1)[0])


def key(point):
    """A compare point of the report (NAME$CELL:pin, INSTANCE.PIN or PORT)
    in the terms of the cone."""
    if ":" in point:
        return point.split(":")[0].split("$")[0]
    box_pin = re.fullmatch(r"(.*)\.([A-Za-z_]\w*(?:\[\d+\])?)", point)
    if box_pin:
        return box_pin.group(1) + "/" + box_pin.group(2)
    return point


diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
differences = (report.get("comparison") or {}).get("differences") or []
points = [(item.get("golden"), item.get("values")) for item in failing] + \
         [(item.get("golden", item.get("point")), item.get("values")) for item in differences]
if not points:
    sys.exit("FAIL: the run failed (%s) without a differing compare point" % report.get("verdict"))

outside = [point for point, _ in points if key(point or "") not in cone]
print("verdict %s (exit %s), %d differing points, first %s golden/netlist %s"
      % (report.get("verdict"), report.get("exit_code"), len(points), points[0][0], points[0][1]))
print("cone of the planted change: %d endpoints; differing points inside %d, outside %d"
      % (endpoints, len(points) - len(outside), len(outside)))
if outside:
    sys.exit("FAIL: differing point %s lies outside the cone of the planted change" % outside[0])
print("PASS: the planted difference was found in its cone")
PYTHON
