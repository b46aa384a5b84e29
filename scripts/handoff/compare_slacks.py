#!/usr/bin/env python3
# ============================================================================
# compare_slacks.py
# Port slacks of the timing view against the netlist
# ============================================================================
"""usage: compare_slacks.py --tolerance NS --label TEXT MODEL NETLIST

MODEL and NETLIST are slack files of read_timing.tcl (port, setup, hold).
Every data port must be in both, timed in both, and its setup and hold
slack must agree within the tolerance. Clock ports and resets are listed
with their difference and not judged."""

import argparse
import sys

# Clock pins carry no data budget, and a reset's release is timed inside
# the block, where its exceptions name the block's own registers.
UNJUDGED = ("clk_", "rst_")


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path} line {number} is not 'port setup hold'")
            port, setup, hold = fields
            slacks[port] = (value(setup), value(hold))
    return slacks


def value(text):
    if text in ("-", "inf"):
        return None
    return float(text)


def difference(model, netlist):
    if model is None and netlist is None:
        return 0.0
    if model is None or netlist is None:
        return None
    return model - netlist


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("model")
    parser.add_argument("netlist")
    options = parser.parse_args()

    try:
        model = read_slacks(options.model)
        netlist = read_slacks(options.netlist)
    except (OSError, ValueError) as error:
        print(f"compare_slacks: FAIL {options.label}: {error}")
        return 1

    failures = []
    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    for port in sorted(set(model) | set(netlist)):
        if port not in model or port not in netlist:
            failures.append(f"{port} is in one view only")
            continue
        for index, check in enumerate(("setup", "hold")):
            gap = difference(model[port][index], netlist[port][index])
            if port.startswith(UNJUDGED):
                shown = "untimed in one" if gap is None else f"{gap:+.3f} ns"
                print(f"not judged {options.label} {port} {check}: {shown}")
                continue
            if index == 0 and model[port][0] is None:
                failures.append(f"{port} has no timed path")
                continue
            if gap is None:
                failures.append(f"{port} {check} is timed in one view only")
            elif abs(gap) > options.tolerance:
                failures.append(f"{port} {check} differs by {gap:+.3f} ns")
            elif abs(gap) > abs(worst[check][0]):
                worst[check] = (gap, port)

    for failure in failures:
        print(f"compare_slacks: FAIL {options.label}: {failure}")
    for check, (gap, port) in worst.items():
        print(f"{options.label} {check}: largest difference {gap:+.3f} ns at {port}")
    judged = sum(1 for port in model if not port.startswith(UNJUDGED))
    verdict = "FAIL" if failures else "PASS"
    print(f"compare_slacks: {verdict} {options.label}, {judged} data ports within {options.tolerance} ns"
          + (f", {len(failures)} failed" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
