#!/usr/bin/env bash
# ============================================================================
# test_report_spares.sh
# Spare report against planted spare faults
# ============================================================================
# usage: test_report_spares.sh "COMMAND" DEF CLUSTER BUFFER USED OUT
# COMMAND runs scripts/report_spares.py but for its --def and --used. The
# report must pass on DEF and fail on a copy without CLUSTER. BUFFER is a
# spare buffer that a copy of DEF puts in front of a flop, and USED a list
# that names it: the copy passes with the list and fails without it, and
# DEF fails with the list, since the listed buffer is still on its tie.

set -uo pipefail
if [ $# -ne 6 ]; then
    echo "usage: test_report_spares.sh COMMAND DEF CLUSTER BUFFER USED OUT" >&2
    exit 2
fi
command=$1
def=$2
cluster=$3
buffer=$4
used=$5
out=$6
here=$(cd "$(dirname "$0")" && pwd)
source "$here/../common/verdicts.sh"
mkdir -p "$out"

status=0
$command --def "$def" > "$out/clean.log" 2>&1 || status=$?
expect_pass clean "report-spares cie_partition: PASS" "$out/clean.log" $status

# ----------------------------------------------------------------------------
# Missing cluster
# ----------------------------------------------------------------------------
python3 "$here/plant_missing_cluster.py" "$def" "$cluster" "$out/missing.def" || exit 1
printf '# expect: planned clusters missing: .*%s\n# expect: report-spares cie_partition: FAIL\n' "$cluster" \
    > "$out/missing.case"
status=0
$command --def "$out/missing.def" > "$out/missing.log" 2>&1 || status=$?
expect_failure "missing $cluster" "$out/missing.case" "$out/missing.log" $status

# ----------------------------------------------------------------------------
# Spare in use
# ----------------------------------------------------------------------------
python3 "$here/plant_spare_use.py" "$def" "$buffer" A X "$out/used.def" || exit 1

status=0
$command --def "$out/used.def" --used "$used" > "$out/used_listed.log" 2>&1 || status=$?
grep -q "^$buffer .*sg13g2_buf" "$out/used_listed.log" || status=1
expect_pass "$buffer in use and listed" "report-spares cie_partition: PASS" "$out/used_listed.log" $status

printf '# expect: FAIL %s/A: on .*not held low by a tie\n# expect: report-spares cie_partition: FAIL\n' "$buffer" \
    > "$out/used_unlisted.case"
status=0
$command --def "$out/used.def" > "$out/used_unlisted.log" 2>&1 || status=$?
expect_failure "$buffer in use, not listed" "$out/used_unlisted.case" "$out/used_unlisted.log" $status

printf '# expect: FAIL %s/A: still on the tie net\n# expect: FAIL %s: listed as used, but no output\n' \
    "$buffer" "$buffer" > "$out/listed_tied.case"
status=0
$command --def "$def" --used "$used" > "$out/listed_tied.log" 2>&1 || status=$?
expect_failure "$buffer listed, left on its tie" "$out/listed_tied.case" "$out/listed_tied.log" $status

summary test-report-spares
