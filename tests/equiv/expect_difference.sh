#!/usr/bin/env bash
# ============================================================================
# expect_difference.sh
# Passes when an equivalence run fails on a planted difference
# ============================================================================

set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: expect_difference.sh VERDICT REPORT_JSON COMMAND..." >&2
    exit 2
fi
verdict=$1
report=$2
shift 2

"$@" > "$verdict" 2>&1
status=$?

# The run must fail, and its report must show compare points whose values
# differ. A refused job or a crash with no such points fails this test.
if [ $status -eq 0 ]; then
    echo "FAIL: the planted difference was proven equivalent"
    exit 1
fi
python3 - "$report" <<'PYTHON'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    sys.exit("FAIL: no report to read (%s)" % error)
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
differences = (report.get("comparison") or {}).get("differences") or []
points = [(item.get("golden"), item.get("values")) for item in failing] + \
         [(item.get("golden", item.get("point")), item.get("values")) for item in differences]
if not points:
    sys.exit("FAIL: the run failed (%s) without a differing compare point" % report.get("verdict"))
print("verdict %s (exit %s), %d differing points, first %s golden/netlist %s"
      % (report.get("verdict"), report.get("exit_code"), len(points), points[0][0], points[0][1]))
print("PASS: the planted difference was found")
PYTHON
