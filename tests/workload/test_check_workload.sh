#!/usr/bin/env bash
# ============================================================================
# test_check_workload.sh
# Workload checksum check against planted changes
# ============================================================================
# usage: test_check_workload.sh CHECK SUMS OUT FILE...
# Each case copies the FILEs into a folder of OUT, changes the copy or a
# copy of SUMS, and runs CHECK on it. Only the unchanged copy may pass.

set -uo pipefail
if [ $# -lt 4 ]; then
    echo "usage: test_check_workload.sh CHECK SUMS OUT FILE..." >&2
    exit 2
fi
check=$1
sums=$2
out=$3
shift 3
files=("$@")
here=$(cd "$(dirname "$0")" && pwd)
source "$here/../common/verdicts.sh"
rm -rf "$out" && mkdir -p "$out"

# $(copy NAME) makes OUT/NAME with the files and the list
copy() {
    local file
    mkdir -p "$out/$1/tree"
    for file in "${files[@]}"; do
        mkdir -p "$out/$1/tree/$(dirname "$file")"
        cp "$file" "$out/$1/tree/$file"
    done
    cp "$sums" "$out/$1/sums"
}

# $(run NAME) checks the copy
run() {
    status=0
    "$check" "$out/$1/sums" "$out/$1/tree" "${files[@]}" > "$out/$1.log" 2>&1 || status=$?
}

# $(expect NAME REGEX...) after a run
expect() {
    local name=$1
    shift
    printf '# expect: %s\n' "$@" 'check-workload: FAIL' > "$out/$name.case"
    expect_failure "$name" "$out/$name.case" "$out/$name.log" $status
}

first=${files[0]}
second=${files[1]}
last=${files[${#files[@]} - 1]}

copy clean
run clean
expect_pass "unchanged copy" "check-workload: PASS, ${#files[@]} files" "$out/clean.log" $status

# ----------------------------------------------------------------------------
# Changed and missing files
# ----------------------------------------------------------------------------
copy one_byte
line=$(grep -n -m 1 -v '^//' "$out/one_byte/tree/$first" | cut -d : -f 1)
sed -i "${line}s/.$/x/" "$out/one_byte/tree/$first"
cmp -s "$first" "$out/one_byte/tree/$first" && { echo "test_check_workload: plant left $first unchanged"; exit 1; }
run one_byte
expect one_byte "FAIL $first: changed, sha256 "

copy newline
echo >> "$out/newline/tree/$second"
run newline
expect newline "FAIL $second: changed"

copy missing
rm "$out/missing/tree/$last"
run missing
expect missing "FAIL $last: missing"

# ----------------------------------------------------------------------------
# Faults of the list
# ----------------------------------------------------------------------------
copy unlisted
grep -v " $last\$" "$sums" > "$out/unlisted/sums"
run unlisted
expect unlisted "FAIL $last: no checksum in "

copy extra
echo "$(printf '0%.0s' $(seq 64))  tests/cases/workload_1/extra.hex" >> "$out/extra/sums"
run extra
expect extra "FAIL tests/cases/workload_1/extra.hex: listed in .* but not checked"

copy unparsed
sed -i '2s/  / /' "$out/unparsed/sums"
run unparsed
expect unparsed "FAIL .*/sums:2: cannot parse: "

copy no_list
rm "$out/no_list/sums"
run no_list
expect no_list "FAIL .*/sums: missing"

summary test-check-workload
