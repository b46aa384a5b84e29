#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# eqcheck of a level's netlist against its RTL reference
# ============================================================================

set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: equiv.sh LEVEL SYNTH_DIR NETLIST KIT CLOCK... [-- LIBERTY...]" >&2
    exit 2
fi
level=$1
synth=$2
netlist=$3
kit=$4
shift 4

clocks=()
libs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do clocks+=("$1"); shift; done
[ $# -gt 0 ] && shift
libs=("$@")

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
work=${EQUIV_WORK:-$(readlink -f "$synth")/equiv}
kit=$(readlink -f "$kit")
rm -rf "$work"
mkdir -p "$work/in"
cp "$synth/reference.v" "$synth/reference.v.boxes" "$work/in/"
cp "$netlist" "$work/in/netlist.v"
cp -r "$synth/stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Ports that layout added
# ----------------------------------------------------------------------------
# A netlist with stitched scan chains drives scan_out, which the RTL ties low.
# With REMOVE_PORTS set, the reference is written again from RTL_FILES
# without those outputs, and the netlist's copy turns them into wires.
if [ -n "${REMOVE_PORTS:-}" ]; then
    ref_options=(--top "$level" -I rtl --findings "$work/in/reference.findings" -o "$work/in/reference.v")
    for lib in "$kit/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
               "$kit/sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
               "$kit/sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"; do
        ref_options+=(--lib "$lib")
    done
    for port in $REMOVE_PORTS; do ref_options+=(--remove-port "$port"); done
    gatesyn ref "${ref_options[@]}" $RTL_FILES > "$work/reference.log" 2>&1 \
        || { tail -n 5 "$work/reference.log"; exit 2; }
    python3 - "$work/in/netlist.v" "$level" $REMOVE_PORTS <<'PYTHON'
import re, sys
path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()
header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
kept = [p.strip() for p in header.group(1).split(',') if p.strip() not in ports]
text = text[:header.start(1)] + ', '.join(kept) + text[header.end(1):]
for port in ports:
    text, count = re.subn(r'\boutput\s+(\[\d+:\d+\]\s*)?' + re.escape(port) + r'\s*;',
                          lambda m: 'wire ' + (m.group(1) or '') + port + ';', text, count=1)
    if count != 1:
        sys.exit('equiv.sh: output ' + port + ' not found in the netlist')
open(path, 'w').write(text)
PYTHON
fi

# ----------------------------------------------------------------------------
# Netlist against netlist
# ----------------------------------------------------------------------------
# With GOLDEN_NETLIST set, the golden is that netlist (synthesized from an
# earlier RTL and proven against it on its own), and every register of the
# netlist must pair with one of the golden. Both hold the same flip-flops for
# registers that reset to 1 (a reset flip-flop keeping the complement), which
# a word-level golden would not pair.
golden=in/reference.v
if [ -n "${GOLDEN_NETLIST:-}" ]; then
    [ -f "$GOLDEN_NETLIST" ] || { echo "equiv.sh: golden netlist $GOLDEN_NETLIST not found" >&2; exit 2; }
    cp "$GOLDEN_NETLIST" "$work/in/golden.v"
    [ -f "${GOLDEN_BOXES:-}" ] && cmp -s "$GOLDEN_BOXES" "$work/in/reference.v.boxes" \
        || { echo "equiv.sh: the golden's black boxes differ from the netlist's" >&2; exit 2; }
    golden=in/golden.v
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# An x, an undriven net or a full or parallel case in the RTL leaves the
# netlist free there (golden_x: dont_care), as synthesis was.
golden_x=free
if [ -n "${GOLDEN_NETLIST:-}" ]; then
    :
elif grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings" 2>/dev/null \
   || grep -q -E '^(x|undriven|full_case|parallel_case) ' "$synth/reference.findings"; then
    golden_x=dont_care
fi

quote_list() {
    local first=1 item
    printf '['
    for item in "$@"; do
        [ $first -eq 1 ] || printf ', '
        printf "'%s'" "$item"
        first=0
    done
    printf ']'
}

liberty=("$kit/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
         "$kit/sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
         "$kit/sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
for lib in "${libs[@]+"${libs[@]}"}"; do liberty+=("$(readlink -f "$lib")"); done

{
    echo "input_paths:"
    echo "  - ['$golden', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quote_list "${liberty[@]}")"
    if [ -n "${GOLDEN_NETLIST:-}" ]; then
        # One register of the netlist for each of the golden, all pins
        # equal, compared from the first frame
        echo "registers: paired"
        echo "coarse_cells: false"
    else
        echo "mode: replace"
        echo "golden_x: $golden_x"
        echo "coarse_cells: true"
    fi
    # A gate that one design adds has no partner in the other, so with
    # GATES_AS_ENABLES set each library clock gate is read as the enable of
    # the flip-flops that it clocks.
    if [ -n "${GATES_AS_ENABLES:-}" ]; then echo "clock_gates: as_enables"; fi
    echo "clock: $(quote_list "${clocks[@]}")"
    # Functional mode only: scan is compared by the shift simulation
    echo "constants: {scan_en: 0, scan_mode: 0}"
    # Two asynchronous clocks: the pulse guard does not judge crossings
    if [ ${#clocks[@]} -gt 1 ]; then echo "control_rule: off"; fi
    if [ -n "${GOLDEN_NETLIST:-}" ]; then echo "hints: []"; else echo "hints: ['in/stages']"; fi
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_SECONDS:-1800}"
    # A sweep of every point lists each one that differs or stays open,
    # where the default search stops at the first difference that it shows.
    if [ -n "${EQUIV_SEARCH:-}" ]; then echo "search: $EQUIV_SEARCH"; fi
    if [ -n "${EQUIV_REPORTED:-}" ]; then echo "max_reported_differences: $EQUIV_REPORTED"; fi
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Only exit 0 is a proof; 2 is no answer and fails like a difference.
cd "$work"
status=0
"${EQUIV:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -n 20 run.log

# ----------------------------------------------------------------------------
# Differing points
# ----------------------------------------------------------------------------
# points.txt names, for the project's own judges, each point that the
# diagnosis found to differ with registers paired: a register of the golden
# with its pin, an output, or a box pin as INSTANCE/PIN. Its first line
# gives the verdict, how many points were found, listed and undecided, and
# whether registers without a partner were the only reason given.
if [ -f report.json ]; then
    python3 - report.json points.txt <<'PYTHON' || echo "equiv.sh: points.txt not written"
import json, re, sys
report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
found = diagnosis.get("failing_found")
codes = {reason.get("code") for reason in report.get("reasons") or []}
lines = ["verdict %s exit %s found %s listed %d undecided %s unpaired %s"
         % (report.get("verdict"), report.get("exit_code"), "none" if found is None else found,
            len(failing), diagnosis.get("undecided", "none"),
            "only" if codes == {"unmatched-registers"} else "no")]
for item in failing:
    point = item.get("golden") or ""
    if ":" in point:
        name, pin = point.rsplit(":", 1)
        lines.append("differs %s %s" % (name.split("$")[0], pin))
    else:
        box_pin = re.fullmatch(r"(.*)\.([A-Za-z_]\w*(?:\[\d+\])?)", point)
        lines.append("differs %s -" % (box_pin.group(1) + "/" + box_pin.group(2) if box_pin else point))
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
fi
echo "equiv.sh: $level exit $status"
exit "$status"
