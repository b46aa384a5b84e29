#!/usr/bin/env bash
# ============================================================================
# test_report_spares.sh
# Spare report against a DEF with a cluster missing
# ============================================================================
# usage: test_report_spares.sh "COMMAND" DEF CLUSTER OUT
# COMMAND runs scripts/report_spares.py but for its --def. The report must
# pass on DEF and fail on a copy without CLUSTER, naming it as missing.

set -uo pipefail
if [ $# -ne 4 ]; then
    echo "usage: test_report_spares.sh COMMAND DEF CLUSTER OUT" >&2
    exit 2
fi
command=$1
def=$2
cluster=$3
out=$4
here=$(cd "$(dirname "$0")" && pwd)
source "$here/../common/verdicts.sh"
mkdir -p "$out"

status=0
$command --def "$def" > "$out/clean.log" 2>&1 || status=$?
expect_pass clean "report-spares cie_partition: PASS" "$out/clean.log" $status

python3 "$here/plant_missing_cluster.py" "$def" "$cluster" "$out/missing.def" || exit 1
printf '# expect: planned clusters missing: .*%s\n# expect: report-spares cie_partition: FAIL\n' "$cluster" \
    > "$out/missing.case"
status=0
$command --def "$out/missing.def" > "$out/missing.log" 2>&1 || status=$?
expect_failure "missing $cluster" "$out/missing.case" "$out/missing.log" $status

summary test-report-spares
