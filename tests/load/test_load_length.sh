#!/usr/bin/env bash
# ============================================================================
# test_load_length.sh
# LOAD length of the RTL against the reference model
# ============================================================================
# usage: test_load_length.sh SCRATCH FILE...
# FILE... is the bench's file list (BENCH_FILES). The finish run goes
# through LOAD nine times, and load_length_check.sv, bound into the
# sequencer, compares every LOAD that reaches ARMED with the model's
# LOAD_CYCLES. It must agree on rtl/ with model/, and disagree when either
# side is planted one cycle short. SIM_BENCH comes from the Makefile.

set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: test_load_length.sh SCRATCH FILE..." >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/load
source "$root/tests/common/verdicts.sh"
source "$root/tests/common/bench_list.sh"
if [ -z "${SIM_BENCH:-}" ]; then
    echo "test_load_length: FAIL, SIM_BENCH is not set (run it through make)"
    exit 1
fi
sim_bench=$(cd "$(dirname "$SIM_BENCH")" && pwd)/$(basename "$SIM_BENCH")
rm -rf "$1"
mkdir -p "$1"
scratch=$(cd "$1" && pwd)
shift
files=("$@")

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# LOAD_CYCLES of the model in folder $1, which reads the package beside it
model_cycles() {
    python3 -c "import sys; sys.path.insert(0, sys.argv[1]); import cie_model; print(cie_model.LOAD_CYCLES)" "$1"
}

# finish run on one RTL folder against one figure of LOAD
run_finish() {
    local name=$1 rtl=$2 cycles=$3
    mkdir -p "$scratch/$name"
    {
        echo "+define+LOAD_CYCLES=$cycles"
        bench_list "$rtl" "${files[@]}"
        echo "$here/load_length_check.sv"
    } > "$scratch/$name/files.f"
    echo "+test=finish +period_ns=7.69" > "$scratch/$name/runs.txt"
    (cd "$root" && "$sim_bench" tacna_cie_tb "$scratch/$name/files.f" "$scratch/$name/runs.txt" \
        "$scratch/$name/run")
}

# "CHECKED WRONG" from the checker's summary, or nothing
load_counts() {
    sed -n 's/^LOAD LENGTH CHECK: \([0-9]*\) integrations, \([0-9]*\) of .*/\1 \2/p' "$1" 2>/dev/null
}

# ----------------------------------------------------------------------------
# True RTL and model
# ----------------------------------------------------------------------------
cycles=$(model_cycles "$root/model") || { echo "test_load_length: FAIL, the model does not load"; exit 1; }
run_finish true "$root/rtl" "$cycles"
log=$scratch/true/run/1.log
read -r checked wrong <<< "$(load_counts "$log")"
state=$(cat "$scratch/true/run/1.status" 2>/dev/null || echo "not run")
if [ "$state" = "exit 0" ] && grep -q "^BENCH PASS$" "$log" && [ "${checked:-0}" -gt 0 ] && [ "${wrong:-1}" -eq 0 ]; then
    verdict ok "rtl/ and model/ agree on $checked LOADs of $cycles cycles"
else
    verdict fail "rtl/ against model/: $state, ${checked:-no} LOADs checked, ${wrong:-no count} wrong, see $log"
fi

# ----------------------------------------------------------------------------
# Model one cycle short
# ----------------------------------------------------------------------------
mkdir -p "$scratch/model_plant"
cp -r "$root/model" "$root/rtl" "$scratch/model_plant/"
sed -i -E 's/^LOAD_CYCLES = 2 \* ALL_CHANNELS \+ 3$/LOAD_CYCLES = 2 * ALL_CHANNELS + 2/' \
    "$scratch/model_plant/model/cie_model.py"
planted=$(model_cycles "$scratch/model_plant/model")
if [ "$planted" = $((cycles - 1)) ]; then
    run_finish model_plant "$root/rtl" "$planted"
    log=$scratch/model_plant/run/1.log
    read -r checked wrong <<< "$(load_counts "$log")"
    if [ "${checked:-0}" -gt 0 ] && [ "${wrong:-0}" -eq "$checked" ]; then
        verdict ok "model with LOAD of $planted cycles fails on all $checked LOADs"
    else
        verdict fail "model with LOAD of $planted cycles: ${checked:-no} LOADs checked, ${wrong:-no count} wrong, see $log"
    fi
else
    verdict fail "no planted model: LOAD_CYCLES reads ${planted:-nothing}"
fi

# ----------------------------------------------------------------------------
# RTL one cycle short
# ----------------------------------------------------------------------------
# The load counter stops one edge earlier, so the state leaves LOAD one
# edge earlier, while every nav-word read of LOAD is still issued.
mkdir -p "$scratch/rtl_plant"
cp -r "$root/rtl" "$scratch/rtl_plant/"
sed -i -E 's/(loading +<= load_count != LOAD_BITS.\(LOAD_READS) \+ 1\);/\1);/' "$scratch/rtl_plant/rtl/cie_navbits.sv"
if diff -q "$root/rtl/cie_navbits.sv" "$scratch/rtl_plant/rtl/cie_navbits.sv" > /dev/null; then
    verdict fail "no planted RTL: the load counter line was not found"
else
    diff "$root/rtl/cie_navbits.sv" "$scratch/rtl_plant/rtl/cie_navbits.sv"
    run_finish rtl_plant "$scratch/rtl_plant/rtl" "$cycles"
    log=$scratch/rtl_plant/run/1.log
    read -r checked wrong <<< "$(load_counts "$log")"
    if [ "${checked:-0}" -gt 0 ] && [ "${wrong:-0}" -eq "$checked" ]; then
        verdict ok "RTL with LOAD one cycle short fails on all $checked LOADs"
        grep -m 1 "^LOAD LENGTH [0-9]" "$log"
    else
        verdict fail "RTL with LOAD one cycle short: ${checked:-no} LOADs checked, ${wrong:-no count} wrong, see $log"
    fi
fi

summary test_load_length
