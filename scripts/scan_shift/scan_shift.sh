#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of one level
# ============================================================================
# usage: scan_shift.sh LEVEL OUT_DIR [--expect REPORT] NETLIST...
# Each chain is shifted for its traced length, or for the length that REPORT
# gives. SIM_CHECK and CHECK_MODELS come from the Makefile.

set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: scan_shift.sh LEVEL OUT_DIR [--expect REPORT] NETLIST..." >&2
    exit 2
fi
level=$1
out=$2
shift 2
expect=()
if [ "$1" = "--expect" ]; then
    expect=(--expect "$2")
    shift 2
fi
here=$(cd "$(dirname "$0")" && pwd)
label=scan-shift
bench=$here/scan_shift_${level}_tb.sv
source "$here/../common/check_run.sh"
mkdir -p "$out"
rm -f "$out/scan_chains_pkg.sv" "$out/sim.log"

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
python3 "$here/trace_chains.py" --level "$level" --out "$out" "${expect[@]}" "$@" > "$out/trace.log" 2>&1
traced=$?
grep -v "^netlists" "$out/trace.log"
[ -f "$out/scan_chains_pkg.sv" ] || fail "the trace wrote no chain lengths"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
# A failed trace still leads to the shift, which shows how the chains that
# it did trace behave.
list=$out/files.f
{
    model_lines
    printf '%s\n' "$out/scan_chains_pkg.sv" "$@" "$here/scan_shift_driver.sv" "$bench"
} > "$list" || fail "no file list"

"$SIM_CHECK" "scan_shift_${level}_tb" "$list" "$out/sim.log"
status=$?
grep -h "SCAN" "$out/sim.log"

if [ $traced -eq 0 ] && [ $status -eq 0 ] && grep -q "^SCAN PASS" "$out/sim.log"; then
    echo "scan-shift $level: PASS, see $out"
    exit 0
fi
fail "trace exit $traced, simulator exit $status, see $out"
