#!/usr/bin/env bash
# ============================================================================
# test_check_handoff_sdc.sh
# Hand-off constraint check against planted faults
# ============================================================================
# usage: test_check_handoff_sdc.sh "COMMAND" SDC FIGURES OUT
# COMMAND runs scripts/check_handoff_sdc.tcl with LIB_FILES, NETLIST_FILES,
# TOP and SPEF_FILE in the environment. SDC is a written hand-off file and
# FIGURES the figures of the level's own constraints at the same corner.
# The check must pass on SDC and fail on each planted copy.

set -uo pipefail
command=$1
sdc=$2
figures=$3
out=$4
mkdir -p "$out"
status=0

expect() {
    local want=$1 name=$2 file=$3 got=0
    SDC_FILE=$file REFERENCE_FILE=$figures $command > "$out/$name.log" 2>&1 || got=$?
    if [ "$want" = pass ] && [ $got -eq 0 ] && grep -q "check_handoff_sdc: PASS" "$out/$name.log"; then
        echo "test_check_handoff_sdc: $name passes, as it should"
    elif [ "$want" = fail ] && [ $got -ne 0 ] && grep -q "check_handoff_sdc: FAIL" "$out/$name.log"; then
        echo "test_check_handoff_sdc: $name fails, as it should: $(grep -m1 'check_handoff_sdc: FAIL' "$out/$name.log")"
    else
        echo "test_check_handoff_sdc: FAIL $name gave exit $got, expected to $want"
        status=1
    fi
}

# The helper sourced again
{ cat "$sdc"; echo "source /opt/signoff/sdc.tcl"; } > "$out/source.sdc"

# The helper behind a second command on one line
{ cat "$sdc"; echo "set_load -pin_load 0.01 [get_ports busy]; source /opt/signoff/sdc.tcl"; } > "$out/joined.sdc"

# A budget against the helper's own query
{ cat "$sdc"; echo "set_input_delay -max 1.0 {*}[at_mean_arrival clk_core] [get_ports in_valid]"; } > "$out/query.sdc"

# An SDC command with an option that it does not take
{ cat "$sdc"; echo "set_load -pin_load 0.01 -late [get_ports busy]"; } > "$out/option.sdc"

# A port that the netlist does not have
sed '0,/get_ports {in_valid}/s//get_ports {in_valid_late}/' "$sdc" > "$out/dangling.sdc"

# Every input budget 0.1 ns longer
awk '$1 == "set_input_delay" { $2 = sprintf("%.6f", $2 + 0.1) } { print }' "$sdc" > "$out/budget.sdc"

expect pass clean "$sdc"
expect fail source "$out/source.sdc"
expect fail joined "$out/joined.sdc"
expect fail query "$out/query.sdc"
expect fail option "$out/option.sdc"
expect fail dangling "$out/dangling.sdc"
expect fail budget "$out/budget.sdc"
exit $status
