#!/usr/bin/env python3
# ============================================================================
# read_bounds.py
# Terms and bounds of the hand-off read back
# ============================================================================
"""usage: read_bounds.py terms --label CASE --constraints SDC --out TERMS NETLIST TIMER IDEAL VIEW
       read_bounds.py derive --folder DIR --optimistic NS --pessimistic NS CASE...

terms splits each data port's view slack less netlist slack into three
terms and writes them to TERMS as 'port check timer drive table'. NETLIST
is sta's slack file, TIMER the view writer's timer with the driving cells,
IDEAL the same timer with ideal ramps, VIEW the view in the wrapper, and
SDC the boundary constraints of the case.

derive reads DIR/bounds/CASE.terms with the comparison's slack files
DIR/model.CASE.slacks and DIR/netlist.CASE.slacks, checks that every data
port's terms add up to its difference, and gives the largest term of each
kind on either side and the bounds that their sums make. The bounds of the
comparison itself are reported beside them."""

import argparse
import re
import sys

from compare_slacks import CHECKS, UNJUDGED, difference, read_slacks

TERMS = ("timer", "drive", "table")
NAMES = {"timer": "timer", "drive": "port drive", "table": "table"}
SIDES = ("optimistic", "pessimistic")

# The slack files hold three decimals, so a sum of three differences may
# stray from the comparison by float rounding alone.
TOLERANCE = 0.001 + 1e-6


def held_ports(path):
    """Ports that the case's constraints hold by set_case_analysis."""
    held = set()
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set_case_analysis \S+ \[get_ports \{([^}]*)\}\]", line)
            if match:
                held.update(match.group(1).split())
    return held


def terms(options):
    try:
        sessions = [read_slacks(path) for path in
                    (options.netlist, options.timer, options.ideal, options.view)]
        held = held_ports(options.constraints)
    except (OSError, ValueError) as error:
        print(f"read_bounds: FAIL {options.label}: {error}")
        return 1

    failures = []
    lines = []
    ports = set().union(*sessions)
    for port in sorted(ports):
        if any(port not in session for session in sessions):
            failures.append(f"{port} is missing from a session")
            continue
        if port.startswith(UNJUDGED):
            continue
        for index, check in enumerate(CHECKS):
            netlist, timer, ideal, view = (session[port][index] for session in sessions)
            if None in (netlist, timer, ideal, view):
                # A port held by case analysis carries no path. sta reads it
                # as 0 and the view writer's timer leaves it untimed.
                if (timer, ideal) == (None, None) and (port in held or (netlist, view) == (None, None)):
                    lines.append(f"{port:<24} {check:<5} {'-':>7} {'-':>7} {'-':>7}")
                else:
                    failures.append(f"{port} {check} is timed in some sessions only")
                continue
            lines.append(f"{port:<24} {check:<5} {timer - netlist:+7.3f} {ideal - timer:+7.3f} {view - ideal:+7.3f}")

    for failure in failures:
        print(f"read_bounds: FAIL {options.label}: {failure}")
    if failures:
        return 1
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"read_bounds: PASS {options.label}, {len(lines)} port checks split into terms")
    return 0


def read_terms(path):
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5 or fields[1] not in CHECKS:
                raise ValueError(f"{path} line {number} is not 'port check timer drive table'")
            port, check = fields[:2]
            if (port, check) in rows:
                raise ValueError(f"{path} line {number} repeats {port} {check}")
            if fields[2:] == ["-", "-", "-"]:
                rows[(port, check)] = None
                continue
            try:
                rows[(port, check)] = tuple(float(text) for text in fields[2:])
            except ValueError:
                raise ValueError(f"{path} line {number} has a term that is no number") from None
    if not rows:
        raise ValueError(f"{path} holds no port")
    return rows


def derive(options):
    largest = {(term, side): (0.0, "none") for term in TERMS for side in SIDES}
    compared = {side: (0.0, "none") for side in SIDES}
    cases = []
    held = {}
    failures = []
    count = 0

    for case in options.cases:
        place = case.replace(".", " ")
        try:
            rows = read_terms(f"{options.folder}/bounds/{case}.terms")
            model = read_slacks(f"{options.folder}/model.{case}.slacks")
            netlist = read_slacks(f"{options.folder}/netlist.{case}.slacks")
        except (OSError, ValueError) as error:
            failures.append(f"{case}: {error}")
            continue

        extremes = {(term, side): 0.0 for term in TERMS for side in SIDES}
        wanted = set()
        for port in sorted(set(model) | set(netlist)):
            if port.startswith(UNJUDGED):
                continue
            if port not in model or port not in netlist:
                failures.append(f"{case}: {port} is in one side of the comparison only")
                continue
            for index, check in enumerate(CHECKS):
                wanted.add((port, check))
                gap = difference(model[port][index], netlist[port][index])
                if (port, check) not in rows:
                    failures.append(f"{case}: {port} {check} has no terms")
                    continue
                row = rows[(port, check)]
                if row is None:
                    if gap != 0.0:
                        failures.append(f"{case}: {port} {check} has no terms but differs by "
                                        + ("an untimed side" if gap is None else f"{gap:+.3f} ns"))
                    else:
                        held.setdefault(port, set()).add(case)
                    continue
                if gap is None:
                    failures.append(f"{case}: {port} {check} has terms but is timed in one view only")
                    continue
                total = sum(row)
                if abs(total - gap) > TOLERANCE:
                    failures.append(f"{case}: {port} {check} terms add up to {total:+.3f} ns,"
                                    f" the comparison differs by {gap:+.3f} ns")
                    continue
                count += 1
                where = f"{place} {port} {check}"
                for term, value in zip(TERMS, row):
                    side = "optimistic" if value > 0 else "pessimistic"
                    magnitude = abs(value)
                    if magnitude > extremes[(term, side)]:
                        extremes[(term, side)] = magnitude
                    if magnitude > largest[(term, side)][0]:
                        largest[(term, side)] = (magnitude, where)
                side = "optimistic" if gap > 0 else "pessimistic"
                if abs(gap) > compared[side][0]:
                    compared[side] = (abs(gap), where)
        for port, check in sorted(set(rows) - wanted):
            failures.append(f"{case}: {port} {check} has terms but is no data port of the comparison")
        cases.append((place, extremes))

    for failure in failures:
        print(f"read_bounds: FAIL {failure}")
    if failures:
        print(f"read_bounds: FAIL, {len(failures)} failed")
        return 1

    bounds = {side: sum(largest[(term, side)][0] for term in TERMS) for side in SIDES}
    print(f"Terms of the hand-off read back bounds, {len(cases)} cases, {count} port checks")
    print()
    print(f"{'Term':<12} {'Optimistic':>10}  {'At':<44} {'Pessimistic':>11}  At")
    for term in TERMS:
        optimistic, pessimistic = (largest[(term, side)] for side in SIDES)
        print(f"{NAMES[term]:<12} {optimistic[0]:>7.3f} ns  {optimistic[1]:<44} {pessimistic[0]:>8.3f} ns  {pessimistic[1]}")
    print(f"{'bound':<12} {bounds['optimistic']:>7.3f} ns  {'':<44} {bounds['pessimistic']:>8.3f} ns")
    print(f"{'comparison':<12} {compared['optimistic'][0]:>7.3f} ns  {compared['optimistic'][1]:<44}"
          f" {compared['pessimistic'][0]:>8.3f} ns  {compared['pessimistic'][1]}")
    print()
    print("Largest term of each kind in each case (ns)")
    print()
    print(f"{'Case':<28} {'Optimistic':^23}   {'Pessimistic':^23}".rstrip())
    print(f"{'':<28} {'timer':>7} {'drive':>7} {'table':>7}   {'timer':>7} {'drive':>7} {'table':>7}")
    for place, extremes in cases:
        figures = [f"{extremes[(term, side)]:7.3f}" for side in SIDES for term in TERMS]
        print(f"{place:<28} {' '.join(figures[:3])}   {' '.join(figures[3:])}")
    print()
    for port in sorted(held):
        print(f"held by case analysis, without terms: {port} in {len(held[port])} cases")
    print(f"read_bounds: the comparison's bounds are +{options.optimistic} and -{options.pessimistic} ns")
    # The comparison may not take tighter bounds than its terms give.
    narrow = [side for side in SIDES if round(bounds[side], 3) > float(getattr(options, side)) + 1e-9]
    if narrow:
        print(f"read_bounds: FAIL, the derived {' and '.join(narrow)} bound exceeds the comparison's:"
              f" +{bounds['optimistic']:.3f} and -{bounds['pessimistic']:.3f} ns")
        return 1
    print(f"read_bounds: PASS, {count} port checks add up within 0.001 ns,"
          f" bounds +{bounds['optimistic']:.3f} and -{bounds['pessimistic']:.3f} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    split = commands.add_parser("terms")
    split.add_argument("--label", required=True)
    split.add_argument("--constraints", required=True)
    split.add_argument("--out", required=True)
    for name in ("netlist", "timer", "ideal", "view"):
        split.add_argument(name)
    total = commands.add_parser("derive")
    total.add_argument("--folder", required=True)
    total.add_argument("--optimistic", required=True)
    total.add_argument("--pessimistic", required=True)
    total.add_argument("cases", nargs="+")
    options = parser.parse_args()
    return terms(options) if options.command == "terms" else derive(options)


if __name__ == "__main__":
    sys.exit(main())
