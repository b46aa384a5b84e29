# ============================================================================
# check_run.sh
# Shared set-up of the own-check runners
# ============================================================================

# Sourced by a runner after it has set level, label and bench.

# fail REASON ends the run with the check's failure line.
fail() {
    echo "$label $level: FAIL, $1"
    exit 1
}

if [ -z "${SIM_CHECK:-}" ] || [ -z "${CHECK_MODELS:-}" ]; then
    fail "SIM_CHECK and CHECK_MODELS are not set (run it through make)"
fi
[ -f "$bench" ] || fail "no testbench $bench"

# The head of a file list: the models, which the SRAMs need FUNCTIONAL for,
# and the level's wrapper with idle inputs.
model_lines() {
    echo "+define+FUNCTIONAL"
    for model in $CHECK_MODELS; do
        echo "-v $model"
    done
    echo "$(dirname "${BASH_SOURCE[0]}")/idle_$level.sv"
}
