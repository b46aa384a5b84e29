#!/usr/bin/env bash
# ============================================================================
# expect_gates_failure.sh
# Passes when the gate check fails at the planted registers
# ============================================================================

set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: expect_gates_failure.sh VERDICT PATTERN COMMAND..." >&2
    exit 2
fi
verdict=$1
pattern=$2
shift 2

"$@" > "$verdict" 2>&1
status=$?
cat "$verdict"

# The check must fail on its proof with every listed group held open, and
# every point of that proof's diagnosis must match PATTERN, in which '*' is
# the only wildcard. A refused job or a failure elsewhere fails this test.
if [ $status -eq 0 ]; then
    echo "FAIL: the gate check passed the planted change"
    exit 1
fi
# An open proof that differs or ends without an answer both fail the check;
# either way the differing points it names must lie in the planted group.
grep -Eq "^FAIL: with every listed group held open the proof gave (differs|no answer)" "$verdict" \
    || { echo "FAIL: the check did not fail on a difference of its open proof"; exit 1; }
python3 - "$verdict" "$pattern" <<'PYTHON' || exit 1
import re, sys
lines = open(sys.argv[1]).read().splitlines()
expression = re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", sys.argv[2])) + "$")
points = [line.split()[2] for line in lines if line.startswith("FAIL:   differs ")]
outside = [point for point in points if not expression.match(point)]
if not points:
    sys.exit("FAIL: the open proof named no differing point")
if outside:
    sys.exit("FAIL: %d differing points lie outside %s, first %s" % (len(outside), sys.argv[2], outside[0]))
print("differing points of the open proof: %d, all in %s" % (len(points), sys.argv[2]))
PYTHON
echo "PASS: the gate check found the planted change"
