#!/usr/bin/env bash
# ============================================================================
# check_workload.sh
# Workload stimulus held to its committed checksums
# ============================================================================
# usage: check_workload.sh SUMS ROOT FILE...
# Every FILE, a path below ROOT, must have a line in SUMS and match it, and
# SUMS may list no other file.

set -uo pipefail
if [ $# -lt 3 ]; then
    echo "usage: check_workload.sh SUMS ROOT FILE..." >&2
    exit 2
fi
sums=$1
root=$2
shift 2
if [ ! -f "$sums" ]; then
    echo "FAIL $sums: missing"
    echo "check-workload: FAIL"
    exit 1
fi

# Checksum list
status=0
declare -A expected
line_number=0
while IFS= read -r line || [ -n "$line" ]; do
    line_number=$((line_number + 1))
    case $line in
        '#'*) continue ;;
    esac
    if [[ $line =~ ^([0-9a-f]{64})\ \ (.+)$ ]]; then
        expected[${BASH_REMATCH[2]}]=${BASH_REMATCH[1]}
    else
        echo "FAIL $sums:$line_number: cannot parse: '$line'"
        status=1
    fi
done < "$sums"

# Files against the list
for file in "$@"; do
    if [ -z "${expected[$file]+set}" ]; then
        echo "FAIL $file: no checksum in $sums"
        status=1
        continue
    fi
    if [ ! -f "$root/$file" ]; then
        echo "FAIL $file: missing"
        status=1
    else
        actual=$(sha256sum < "$root/$file" | cut -d ' ' -f 1)
        if [ "$actual" = "${expected[$file]}" ]; then
            echo "PASS $file"
        else
            echo "FAIL $file: changed, sha256 $actual against ${expected[$file]}"
            status=1
        fi
    fi
    unset "expected[$file]"
done
for file in "${!expected[@]}"; do
    echo "FAIL $file: listed in $sums but not checked"
    status=1
done

if [ $status -eq 0 ]; then
    echo "check-workload: PASS, $# files"
else
    echo "check-workload: FAIL"
fi
exit $status
