#!/usr/bin/env bash
# ============================================================================
# test_power_by_unit.sh
# Power breakdown against planted input faults
# ============================================================================
# usage: test_power_by_unit.sh "COMMAND" OUT
# COMMAND runs scripts/power/power_by_unit.py. The test writes a small level
# of its own into OUT: a hardened block, an SRAM, free-running and gated
# flops, a clock gate, clock-tree and hold cells, a spare flop, a spare
# cluster's leaf buffer and fill.

set -uo pipefail
if [ $# -ne 2 ]; then
    echo "usage: test_power_by_unit.sh COMMAND OUT" >&2
    exit 2
fi
command=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
source "$here/../common/verdicts.sh"
rm -rf "$out" && mkdir -p "$out"

# ----------------------------------------------------------------------------
# Level of the test
# ----------------------------------------------------------------------------
# Own cells sum to 0.586 mW and the block adds 1.000 mW.
tab=$'\t'
cat > "$out/instances.tsv" <<EOF
instance${tab}cell${tab}internal_w${tab}switching_w${tab}leakage_w${tab}total_w
u_block${tab}test_block${tab}0.0${tab}0.0${tab}0.0${tab}0.0
u_unit/u_memory/u_macro${tab}RM_IHPSG13_1P_256x32_c2_bm_bist${tab}4e-4${tab}1e-4${tab}0.0${tab}5e-4
u_unit/count[0]\$_DFF_P_${tab}sg13g2_sdfrbpq_1${tab}4e-6${tab}1e-6${tab}0.0${tab}5e-6
u_unit/count[1]\$_DFF_P_${tab}sg13g2_sdfrbpq_1${tab}4e-6${tab}1e-6${tab}0.0${tab}5e-6
u_unit/g_lane[0].value[0]\$_DFF_P_${tab}sg13g2_sdfrbpq_1${tab}1e-6${tab}0.0${tab}0.0${tab}1e-6
u_unit/g_lane[1].value[0]\$_DFF_P_${tab}sg13g2_sdfrbpq_1${tab}1e-6${tab}0.0${tab}0.0${tab}1e-6
u_unit/u_gate/gate${tab}sg13g2_slgcp_1${tab}2e-6${tab}1e-6${tab}0.0${tab}3e-6
clkbuf_0_clk_core${tab}sg13g2_buf_8${tab}2e-5${tab}1e-5${tab}0.0${tab}3e-5
clkbuf_leaf_1_clk_core${tab}sg13g2_buf_8${tab}1e-5${tab}1e-5${tab}0.0${tab}2e-5
hold1${tab}sg13g2_dlygate4sd3_1${tab}1e-6${tab}1e-6${tab}0.0${tab}2e-6
_123_${tab}sg13g2_nand2_1${tab}3e-6${tab}1e-6${tab}0.0${tab}4e-6
spare_c0_r0_sdfrbp_0${tab}sg13g2_sdfrbp_1${tab}5e-6${tab}0.0${tab}0.0${tab}5e-6
FILLER_0_1${tab}sg13g2_fill_8${tab}0.0${tab}0.0${tab}0.0${tab}0.0
ANTENNA_1${tab}sg13g2_antennanp${tab}-1e-12${tab}0.0${tab}1e-12${tab}0.0
spare_c0_r0_clkbuf_0${tab}sg13g2_buf_8${tab}5e-6${tab}5e-6${tab}0.0${tab}1e-5
EOF

# $(report FILE POWER_MW)
report() {
    cat > "$1" <<EOF
{"name": "test", "verdict": "PASS", "figures": {"power_mw": $2, "clock_power_mw": 0.053,
 "sequential_power_mw": 0.017, "combinational_power_mw": 0.006, "macro_power_mw": 1.5,
 "leakage_power_mw": 0.0, "internal_power_mw": 1.0, "switching_power_mw": 0.5, "pad_power_mw": 0.0,
 "workload_ns": 1000.0, "workload_energy_nj": 1.5}}
EOF
}
report "$out/report.json" 1.586
report "$out/block.json" 1.0

cat > "$out/activity.tcl" <<'EOF'
set "::so::activity(clk_core)" {2.35013e+08 0.49999}
set "::so::activity(u_unit.count\[0\]\$_DFF_P_.CLK)" {2.35013e+08 0.49999}
set "::so::activity(u_unit.count\[1\]\$_DFF_P_.CLK)" {2.35013e+08 0.49999}
set "::so::activity(u_unit.g_lane\[0\].value\[0\]\$_DFF_P_.CLK)" {18382.7 0.0001}
set "::so::activity(u_unit.g_lane\[1\].value\[0\]\$_DFF_P_.CLK)" {18382.7 0.0001}
set "::so::activity(spare_c0_r0_sdfrbp_0.CLK)" {2.35013e+08 0.49999}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
EOF

options="--block test_block=$out/block.json --clock clk_core --spare-prefix spare_"

# $(run NAME INSTANCES REPORT ACTIVITY [OPTIONS...])
run() {
    local name=$1 instances=$2 report_file=$3 activity=$4
    shift 4
    status=0
    $command "$instances" "$report_file" --activity "$activity" "$@" > "$out/$name.log" 2>&1 || status=$?
}

# ----------------------------------------------------------------------------
# Clean level
# ----------------------------------------------------------------------------
run clean "$out/instances.tsv" "$out/report.json" "$out/activity.tcl" $options
for line in '^u_block +1 +0 +1\.0000' '^\(clock tree\) +3 +0 +0\.0600' '^\(spare cells\) +1 +1 +0\.0050' \
            '^flip-flop +5 +5 +0\.0170' '^clock gate +1 +0 +0\.0030' '^hold/delay cell +1 +0 +0\.0020' \
            '^macro +2 +0 +1\.5000' '^own share \(total less the blocks\): 0\.5860 mW' \
            '^flip-flops: 5, free-running 3,' '^u_unit/g_lane\[\*\]\.value +2 +0 +0\.0020 +0\.0000' \
            '^u_unit/count +2 +2 +0\.0100 +0\.0100'; do
    grep -qE "$line" "$out/clean.log" || status=1
done
expect_pass "clean level" "power_by_unit: PASS" "$out/clean.log" $status

report "$out/within.json" 1.5868
run within "$out/instances.tsv" "$out/within.json" "$out/activity.tcl" $options
expect_pass "total 0.05% off" "power_by_unit: PASS" "$out/within.log" $status

# ----------------------------------------------------------------------------
# Instance file faults
# ----------------------------------------------------------------------------
# $(expect NAME REGEX...) after a run
expect() {
    local name=$1
    shift
    printf '# expect: %s\n' "$@" > "$out/$name.case"
    expect_failure "$name" "$out/$name.case" "$out/$name.log" $status
}

{ cat "$out/instances.tsv"; printf 'u_unit/extra%ssg13g2_inv_1%s1e-6%s0.0\n' "$tab" "$tab" "$tab"; } > "$out/short_line.tsv"
run short_line "$out/short_line.tsv" "$out/report.json" "$out/activity.tcl" $options
expect short_line 'power_by_unit: FAIL, .*short_line\.tsv:17: 4 fields, header has 6'

sed '5s/\t0\.0\t5e-6$/\tn\/a\t5e-6/' "$out/instances.tsv" > "$out/not_number.tsv"
run not_number "$out/not_number.tsv" "$out/report.json" "$out/activity.tcl" $options
expect not_number 'power_by_unit: FAIL, .*not_number\.tsv:5: leakage_w is not a number'

cut -f1-4,6 "$out/instances.tsv" > "$out/no_leakage.tsv"
run no_leakage "$out/no_leakage.tsv" "$out/report.json" "$out/activity.tcl" $options
expect no_leakage 'power_by_unit: FAIL, .*no_leakage\.tsv:1: header lacks column\(s\) leakage_w'

sed '4s/\t5e-6$/\t6e-6/' "$out/instances.tsv" > "$out/bad_total.tsv"
run bad_total "$out/bad_total.tsv" "$out/report.json" "$out/activity.tcl" $options
expect bad_total 'power_by_unit: FAIL, .*bad_total\.tsv:4: total_w 6e-06 is not the sum of its parts'

{ cat "$out/instances.tsv"; sed -n 4p "$out/instances.tsv"; } > "$out/twice.tsv"
run twice "$out/twice.tsv" "$out/report.json" "$out/activity.tcl" $options
expect twice 'power_by_unit: FAIL, .*twice\.tsv:17: instance u_unit/count\[0\]\$_DFF_P_ listed twice'

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
report "$out/wrong.json" 1.5918
run wrong_total "$out/instances.tsv" "$out/wrong.json" "$out/activity.tcl" $options
expect wrong_total 'power_by_unit: FAIL, .*sum 1\.5860 mW differs from .*wrong\.json power_mw 1\.5918 mW by 0\.364%'

run no_block "$out/instances.tsv" "$out/report.json" "$out/activity.tcl" --clock clk_core
expect no_block 'power_by_unit: FAIL, .*sum 0\.5860 mW differs from .* power_mw 1\.5860 mW'

sed 's/"power_mw": 1.0,//' "$out/block.json" > "$out/block_bare.json"
run block_bare "$out/instances.tsv" "$out/report.json" "$out/activity.tcl" \
    --block test_block="$out/block_bare.json" --clock clk_core
expect block_bare 'power_by_unit: FAIL, .*block_bare\.json: no figure power_mw'

# ----------------------------------------------------------------------------
# Activity faults
# ----------------------------------------------------------------------------
sed '3a set ::so::activity(u_unit.count) 1' "$out/activity.tcl" > "$out/unparsed.tcl"
run unparsed "$out/instances.tsv" "$out/report.json" "$out/unparsed.tcl" $options
expect unparsed "power_by_unit: FAIL, .*unparsed\.tcl:4: cannot parse: 'set ::so::activity\(u_unit\.count\) 1'"

sed '2s/{2.35013e+08 /{fast /' "$out/activity.tcl" > "$out/density.tcl"
run density "$out/instances.tsv" "$out/report.json" "$out/density.tcl" $options
expect density 'power_by_unit: FAIL, .*density\.tcl:2: density is not a number'

sed '/spare_c0_r0/d' "$out/activity.tcl" > "$out/no_clock_pin.tcl"
run no_clock_pin "$out/instances.tsv" "$out/report.json" "$out/no_clock_pin.tcl" $options
expect no_clock_pin 'power_by_unit: FAIL, flip-flop spare_c0_r0_sdfrbp_0 has no activity on its CLK pin'

{ cat "$out/activity.tcl"; echo 'set "::so::activity(late)" {1 0.5}'; } > "$out/after_loop.tcl"
run after_loop "$out/instances.tsv" "$out/report.json" "$out/after_loop.tcl" $options
expect after_loop 'power_by_unit: FAIL, .*after_loop\.tcl:13: line after the setter loop'

summary test-power-breakdown
