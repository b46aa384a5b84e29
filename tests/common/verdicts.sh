# ============================================================================
# verdicts.sh
# Case verdicts shared by the own-check tests
# ============================================================================

passed=0
failed=0

verdict() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# A case that should fail passes when the check exited non-zero and its log
# matches every "# expect: REGEX" line of the case file.
expect_failure() {
    local name=$1 case_file=$2 log=$3 status=$4 missing="" expected
    while read -r expected; do
        grep -qE "$expected" "$log" || missing="$missing [$expected]"
    done < <(sed -n 's/^# expect: //p' "$case_file")
    if [ "$status" -ne 0 ] && [ -z "$missing" ]; then
        verdict ok "$name fails as expected"
    else
        verdict fail "$name: exit $status, missing$missing, see $log"
    fi
}

# The clean input must pass with the given line in its log.
expect_pass() {
    local name=$1 line=$2 log=$3 status=$4
    if [ "$status" -eq 0 ] && grep -q "$line" "$log"; then
        verdict ok "$name passes"
    else
        verdict fail "$name: exit $status, see $log"
    fi
}

summary() {
    echo "$1: $passed passed, $failed failed"
    [ $failed -eq 0 ] && [ $passed -gt 0 ]
}
