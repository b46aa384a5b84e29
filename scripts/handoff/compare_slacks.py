#!/usr/bin/env python3
# ============================================================================
# compare_slacks.py
# Port slacks of the timing view against the netlist
# ============================================================================
"""usage: compare_slacks.py --optimistic NS --pessimistic NS --label TEXT MODEL NETLIST

MODEL and NETLIST are slack files of read_timing.tcl (port, setup, hold).
Every data port must be in both, timed in both, and its setup and hold
slack from the view may lie at most the optimistic bound above the
netlist's and at most the pessimistic bound below it. Clock ports and
resets are listed with their difference and not judged."""

import argparse
import sys

# Clock pins carry no data budget, and a reset's release is timed inside
# the block, where its exceptions name the block's own registers.
UNJUDGED = ("clk_", "rst_")

CHECKS = ("setup", "hold")


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path} line {number} is not 'port setup hold'")
            port, setup, hold = fields
            if port in slacks:
                raise ValueError(f"{path} line {number} repeats port {port}")
            slacks[port] = (value(setup, path, number), value(hold, path, number))
    if not slacks:
        raise ValueError(f"{path} holds no port")
    return slacks


def value(text, path, number):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path} line {number} has '{text}' for a slack") from None


def difference(model, netlist):
    if model is None and netlist is None:
        return 0.0
    if model is None or netlist is None:
        return None
    return model - netlist


def extreme_text(extreme):
    gap, port = extreme
    return "none" if port == "-" else f"{gap:+.3f} ns at {port}"


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--optimistic", type=float, required=True)
    parser.add_argument("--pessimistic", type=float, required=True)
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
    optimistic = {check: (0.0, "-") for check in CHECKS}
    pessimistic = {check: (0.0, "-") for check in CHECKS}
    judged = 0
    for port in sorted(set(model) | set(netlist)):
        if port not in model or port not in netlist:
            failures.append(f"{port} is in one view only")
            continue
        if port.startswith(UNJUDGED):
            for index, check in enumerate(CHECKS):
                gap = difference(model[port][index], netlist[port][index])
                shown = "untimed in one" if gap is None else f"{gap:+.3f} ns"
                print(f"not judged {options.label} {port} {check}: {shown}")
            continue
        judged += 1
        if model[port][0] is None:
            failures.append(f"{port} has no timed path")
            continue
        for index, check in enumerate(CHECKS):
            gap = difference(model[port][index], netlist[port][index])
            if gap is None:
                failures.append(f"{port} {check} is timed in one view only")
                continue
            if gap > options.optimistic:
                failures.append(f"{port} {check} is {gap:.3f} ns optimistic, beyond {options.optimistic} ns")
            elif -gap > options.pessimistic:
                failures.append(f"{port} {check} is {-gap:.3f} ns pessimistic, beyond {options.pessimistic} ns")
            if gap > optimistic[check][0]:
                optimistic[check] = (gap, port)
            if gap < pessimistic[check][0]:
                pessimistic[check] = (gap, port)

    if judged == 0:
        failures.append("no data port to judge")
    for failure in failures:
        print(f"compare_slacks: FAIL {options.label}: {failure}")
    for check in CHECKS:
        print(f"{options.label} {check}: most optimistic {extreme_text(optimistic[check])},"
              f" most pessimistic {extreme_text(pessimistic[check])}")
    bounds = f"+{options.optimistic} and -{options.pessimistic} ns"
    if failures:
        print(f"compare_slacks: FAIL {options.label}, {judged} data ports against {bounds}, {len(failures)} failed")
        return 1
    print(f"compare_slacks: PASS {options.label}, {judged} data ports within {bounds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
