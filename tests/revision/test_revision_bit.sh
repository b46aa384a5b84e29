#!/usr/bin/env bash
# ============================================================================
# test_revision_bit.sh
# Registers run against revision bits on the wrong tie
# ============================================================================
# usage: test_revision_bit.sh SCRATCH FILE...
# FILE... is the bench's file list (BENCH_FILES). The registers run must pass
# on rtl/ and fail on each copy of it that has one revision bit moved to its
# other tie, with the read of REVISION giving the planted word. SIM_BENCH
# comes from the Makefile.

set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: test_revision_bit.sh SCRATCH FILE..." >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/revision
source "$root/tests/common/verdicts.sh"
source "$root/tests/common/bench_list.sh"
if [ -z "${SIM_BENCH:-}" ]; then
    echo "test_revision_bit: FAIL, SIM_BENCH is not set (run it through make)"
    exit 1
fi
sim_bench=$(cd "$(dirname "$SIM_BENCH")" && pwd)/$(basename "$SIM_BENCH")
rm -rf "$1"
mkdir -p "$1"
scratch=$(cd "$1" && pwd)
shift
files=("$@")

# registers run on one RTL folder
run_registers() {
    local name=$1 rtl=$2
    mkdir -p "$scratch/$name"
    bench_list "$rtl" "${files[@]}" > "$scratch/$name/files.f"
    echo "+test=registers +period_ns=7.69" > "$scratch/$name/runs.txt"
    (cd "$root" && "$sim_bench" tacna_cie_tb "$scratch/$name/files.f" "$scratch/$name/runs.txt" \
        "$scratch/$name/run")
}

# ----------------------------------------------------------------------------
# True RTL
# ----------------------------------------------------------------------------
run_registers true "$root/rtl"
log=$scratch/true/run/1.log
state=$(cat "$scratch/true/run/1.status" 2>/dev/null || echo "not run")
if [ "$state" = "exit 0" ] && [ "$(tail -n 1 "$log" 2>/dev/null)" = "BENCH PASS" ]; then
    verdict ok "registers run on rtl/ passes"
else
    verdict fail "registers run on rtl/: $state, see $log"
fi

# ----------------------------------------------------------------------------
# Planted copies
# ----------------------------------------------------------------------------
# Bit 8 is 1 in release 1.3 and bit 0, the metal revision's lowest, is 0, so
# both directions of a moved net are planted.
for bit in 8 0; do
    name=bit_$bit
    plant_log=$scratch/$name.plant.log
    if ! python3 "$here/plant_revision_bit.py" --rtl "$root/rtl" --out "$scratch/$name/rtl" --bit $bit \
            > "$plant_log" 2>&1; then
        cat "$plant_log"
        verdict fail "revision bit $bit: no planted copy"
        continue
    fi
    cat "$plant_log"
    planted=$(sed -n 's/^planted bit [0-9]*: REVISION reads \([0-9a-f]*\) .*/\1/p' "$plant_log")
    run_registers $name "$scratch/$name/rtl"
    log=$scratch/$name/run/1.log
    state=$(cat "$scratch/$name/run/1.status" 2>/dev/null || echo "not run")
    if [ -n "$planted" ] && grep -q "^BENCH FAIL" "$log" \
            && grep -q "^MISMATCH .*address 0009 reads $planted " "$log"; then
        verdict ok "revision bit $bit on its other tie fails the registers run ($state, reads $planted)"
    else
        verdict fail "revision bit $bit on its other tie: $state, no REVISION mismatch, see $log"
    fi
done

summary test_revision_bit
