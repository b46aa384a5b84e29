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
python3 tools/cone_verdict.py --report "$report" --cone "$cone" 2>&1 || exit 1
echo "PASS: the planted difference was found in its cone"
