#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state reset check of one level
# ============================================================================
# usage: xcheck.sh LEVEL OUT_DIR SOURCE...
# SOURCE is the level's RTL, headers included, or its gate netlists.
# SIM_CHECK and CHECK_MODELS come from the Makefile.

set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: xcheck.sh LEVEL OUT_DIR SOURCE..." >&2
    exit 2
fi
level=$1
out=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
label=xcheck
bench=$here/xcheck_${level}_tb.sv
source "$here/../common/check_run.sh"
mkdir -p "$out"
rm -f "$out/sim.log"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
list=$out/files.f
{
    model_lines
    for folder in $(dirname "$@" | sort -u); do
        echo "+incdir+$folder"
    done
    for source in "$@"; do
        case "$source" in
            *.svh | *.vh) ;;
            *) echo "$source" ;;
        esac
    done
    echo "$here/xcheck_probe.sv"
    echo "$bench"
} > "$list" || fail "no file list"

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------
"$SIM_CHECK" "xcheck_${level}_tb" "$list" "$out/sim.log"
status=$?
grep -h "XCHECK" "$out/sim.log"

if [ $status -eq 0 ] && grep -qx "XCHECK PASS" "$out/sim.log"; then
    echo "xcheck $level: PASS, see $out"
    exit 0
fi
fail "simulator exit $status, see $out/sim.log"
