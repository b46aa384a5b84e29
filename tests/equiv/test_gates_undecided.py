#!/usr/bin/env python3
# ============================================================================
# test_gates_undecided.py
# Gate check must fail an undecided group run
# ============================================================================
"""Run the gate check SCRIPT on a netlist of two gated registers, with its
proof replaced by the result that a group whose difference no port shows
gives. The check must fail on that group run and on nothing else."""

import contextlib
import importlib.util
import io
import os
import sys

GATED = r"""module hold(clk_core, enable, data, result);
  input clk_core;
  input enable;
  input [1:0] data;
  output result;
  wire gated;
  wire \hold_data[0] ;
  wire \hold_data[1] ;
  sg13g2_slgcp_1 \u_hold_gate/u_cell  (
    .GCLK(gated),
    .CLK(clk_core),
    .GATE(enable),
    .SCE(1'b0)
  );
  sg13g2_dfrbpq_1 \hold_data[0]$_DFF_P_  (
    .Q(\hold_data[0] ),
    .CLK(gated),
    .D(data[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \hold_data[1]$_DFF_P_  (
    .Q(\hold_data[1] ),
    .CLK(gated),
    .D(data[1]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \result$_DFF_P_  (
    .Q(result),
    .CLK(clk_core),
    .D(enable),
    .RESET_B(1'b1)
  );
endmodule
"""

GOLDEN = GATED.replace(r"""  sg13g2_slgcp_1 \u_hold_gate/u_cell  (
    .GCLK(gated),
    .CLK(clk_core),
    .GATE(enable),
    .SCE(1'b0)
  );
""", "").replace(".CLK(gated)", ".CLK(clk_core)")

GROUP = "hold_data[*]"
EXPECTED = "FAIL: group %s: the proof ended without an answer" % GROUP


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: test_gates_undecided.py SCRIPT WORK")
    script, work = sys.argv[1], os.path.abspath(sys.argv[2])

    # Inputs
    os.makedirs(os.path.join(work, "golden"), exist_ok=True)
    open(os.path.join(work, "netlist.v"), "w").write(GATED)
    open(os.path.join(work, "golden", "netlist.v"), "w").write(GOLDEN)
    open(os.path.join(work, "changed.txt"), "w").write(GROUP + "\n")

    # Planted proof results
    # The header holds the fields that the check reads, as the proof script
    # writes them where the group's own gate has no partner and no port
    # shows the difference.
    runs = []

    def prove(arguments, netlist, run_work):
        runs.append(run_work)
        if os.path.basename(os.path.dirname(run_work)) == "open":
            return 0, "exit 0 found none listed 0 undecided none unpaired no", [], 0.0
        return 2, "exit 2 found 2 listed 2 undecided 0 unpaired only", ["hold_data[0]", "hold_data[1]"], 0.0

    specification = importlib.util.spec_from_file_location("check_gates_under_test", script)
    check = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(check)
    check.prove = prove
    sys.argv = [script, "--level", "hold", "--netlist", os.path.join(work, "netlist.v"), "--synth", work,
                "--golden", os.path.join(work, "golden"), "--changed", os.path.join(work, "changed.txt"),
                "--work", os.path.join(work, "runs"), "--kit", work, "--clock", "clk_core"]

    # Check
    output = io.StringIO()
    status = 0
    with contextlib.redirect_stdout(output):
        try:
            check.main()
        except SystemExit as stop:
            status = stop.code if isinstance(stop.code, int) else 1
            if isinstance(stop.code, str):
                print(stop.code)
    print(output.getvalue(), end="")

    # Verdict
    failures = [line for line in output.getvalue().splitlines() if line.startswith("FAIL:")]
    if len(runs) != 2:
        sys.exit("FAIL: the check made %d proofs, not the open run and one group run" % len(runs))
    if status == 0:
        sys.exit("FAIL: the gate check passed an undecided group run")
    if not any(line.startswith(EXPECTED) for line in failures):
        sys.exit("FAIL: the check failed, but not on the undecided group run")
    if len(failures) != 1:
        sys.exit("FAIL: the check also failed on %s" % [line for line in failures if not line.startswith(EXPECTED)])
    print("PASS: the gate check failed the undecided group run")


if __name__ == "__main__":
    main()
