#!/usr/bin/env bash
# ============================================================================
# test_check_constraints.sh
# Constraint check against planted bad constraints
# ============================================================================
# usage: test_check_constraints.sh "COMMAND" SDC OUT
# COMMAND runs scripts/check_constraints.tcl with DB_FILE, LIB_FILES and
# MODE=func in the environment. The check must pass on SDC and fail on each
# planted file.

set -uo pipefail
command=$1
sdc=$2
out=$3
mkdir -p "$out"
status=0

expect() {
    local want=$1 name=$2 file=$3 got=0
    SDC_FILE=$file $command > "$out/$name.log" 2>&1 || got=$?
    if [ "$want" = pass ] && [ $got -eq 0 ]; then
        echo "test_check_constraints: $name passes, as it should"
    elif [ "$want" = fail ] && [ $got -ne 0 ] && grep -q "check_constraints: FAIL" "$out/$name.log"; then
        echo "test_check_constraints: $name fails, as it should"
    else
        echo "test_check_constraints: FAIL $name gave exit $got, expected to $want"
        status=1
    fi
}

# Unmatched name: an exception on a port that does not exist
{ echo "source $sdc"; echo "set_false_path -from [get_ports no_such_port]"; } > "$out/unmatched.sdc"

# Unconstrained endpoints: the clock alone, without port delays
{ echo "create_clock -name clk_core -period 8.51 [get_ports clk_core]"
  echo "set_case_analysis 0 [get_ports scan_en]"
  echo "set_case_analysis 0 [get_ports scan_mode]"; } > "$out/unconstrained.sdc"

expect pass clean "$sdc"
expect fail unmatched "$out/unmatched.sdc"
expect fail unconstrained "$out/unconstrained.sdc"
exit $status
