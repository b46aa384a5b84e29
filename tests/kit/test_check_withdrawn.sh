#!/usr/bin/env bash
# ============================================================================
# test_check_withdrawn.sh
# Withdrawn-macro guard against planted and clean views
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
guard=$root/flow/kit/check_withdrawn.sh
cases=$root/tests/cases/kit
kit=${1:-$root/build/kit}
work=${2:-$root/build/infra/tests/kit}
withdrawn=$(grep -v -e '^#' -e '^[[:space:]]*$' "$root/flow/kit/withdrawn.txt" | head -n 1)
current=RM_IHPSG13_2P_512x32_c2_bm_bist
failures=0

expect() {
    local want=$1 label=$2
    shift 2
    "$guard" "$@" > "$work/$label.log" 2>&1
    local got=$?
    if [ "$got" -eq "$want" ]; then
        echo "ok    $label (exit $got)"
    else
        echo "FAIL  $label: exit $got, expected $want"
        sed 's/^/      /' "$work/$label.log"
        failures=$((failures + 1))
    fi
}

rm -rf "$work"
mkdir -p "$work/planted" "$work/clean"

# Planted views
sed "s/@MACRO@/$withdrawn/" "$cases/planted_netlist.v" > "$work/planted/netlist.v"
sed "s/@MACRO@/$withdrawn/" "$cases/planted.def" > "$work/planted/placed.def"
gzip -c "$work/planted/placed.def" > "$work/planted/placed.def.gz"
: > "$work/planted/$withdrawn.lef"

# The same views on a current macro
sed "s/@MACRO@/$current/" "$cases/planted_netlist.v" > "$work/clean/netlist.v"
sed "s/@MACRO@/$current/" "$cases/planted.def" > "$work/clean/placed.def"
gzip -c "$work/clean/placed.def" > "$work/clean/placed.def.gz"

expect 1 planted_netlist "$work/planted/netlist.v"
expect 1 planted_def "$work/planted/placed.def"
expect 1 planted_gzip "$work/planted/placed.def.gz"
expect 1 planted_file_name "$work/planted/$withdrawn.lef"
expect 1 planted_among_clean "$work/clean" "$work/planted/netlist.v"
expect 2 missing_path "$work/no_such_view.lef"
expect 2 no_path
expect 0 clean_views "$work/clean"

# The run-time kit copy must be clean; a missing copy fails here too
expect 0 kit_copy "$kit"

if [ "$failures" -ne 0 ]; then
    echo "test_check_withdrawn: FAIL ($failures)"
    exit 1
fi
echo "test_check_withdrawn: PASS"
