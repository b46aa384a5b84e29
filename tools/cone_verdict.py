#!/usr/bin/env python3
# ============================================================================
# cone_verdict.py
# Differing points of an eqcheck report against forward cones
# ============================================================================

import argparse
import json
import re
import sys


def read_cones(paths, renames):
    """Names of the cones' endpoints, as the report names its points.

    Cone lines are pins of the design as read: a register's data pin
    (NAME$CELL/PIN), a box or cell pin (INSTANCE/PIN) or an output port.
    """
    names = set()
    endpoints = 0
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit("FAIL: no cone to read (%s)" % error)
        for line in lines:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            endpoints += 1
            if "$" in line:
                names.add(line.split("$")[0])
            else:
                names.add(line)
                names.add(line.rsplit("/", 1)[0])
    if not endpoints:
        sys.exit("FAIL: the cones hold no endpoint")
    return {renames.get(name, name) for name in names}, endpoints


def key(point):
    """A compare point of the report (NAME$CELL:pin, NAME:pin, INSTANCE.PIN
    or PORT) in the terms of the cone."""
    if ":" in point:
        return point.split(":")[0].split("$")[0]
    box_pin = re.fullmatch(r"(.*)\.([A-Za-z_]\w*(?:\[\d+\])?)", point)
    if box_pin:
        return box_pin.group(1) + "/" + box_pin.group(2)
    return point


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--cone", action="append", required=True)
    parser.add_argument("--rename", action="append", default=[],
                        help="RTL=NETLIST, a register that a spare cell stands for")
    parser.add_argument("--strict", action="store_true",
                        help="the run must be a sweep of every point that leaves none undecided")
    arguments = parser.parse_args()

    renames = {}
    for pair in arguments.rename:
        rtl, _, netlist = pair.partition("=")
        if not rtl or not netlist:
            sys.exit("FAIL: rename %s is not RTL=NETLIST" % pair)
        renames[rtl] = netlist
    cone, endpoints = read_cones(arguments.cone, renames)

    try:
        report = json.load(open(arguments.report))
    except (OSError, ValueError) as error:
        sys.exit("FAIL: no report to read (%s)" % error)

    status = report.get("exit_code")
    diagnosis = report.get("diagnosis") or {}
    comparison = report.get("comparison") or {}
    values = {}
    for item in diagnosis.get("failing") or []:
        values.setdefault(item.get("golden"), item.get("values"))
    for item in comparison.get("differences") or []:
        values.setdefault(item.get("golden", item.get("point")), item.get("values"))
    values.pop(None, None)

    # A sweep of every point ends in points-left and lists each point that
    # differs ("differs NAME"). Any other word leaves the point open. Without
    # a sweep, the points are those that the report shows to differ.
    sweep = [reason for reason in report.get("reasons") or [] if reason.get("code") == "points-left"]
    points = {} if sweep else values
    open_points = []
    for reason in sweep:
        objects = reason.get("objects") or []
        if reason.get("objects_count") != len(objects):
            sys.exit("FAIL: the sweep lists %d of its %s points" % (len(objects), reason.get("objects_count")))
        for item in objects:
            word, _, point = item.partition(" ")
            if word == "differs":
                points[point] = values.get(point, "differs")
            else:
                open_points.append(item)
    undecided = max(diagnosis.get("undecided") or 0, len(open_points))

    outside = sorted(point for point in points if key(point) not in cone)
    print("verdict %s (exit %s), %d differing points, %d undecided"
          % (report.get("verdict"), status, len(points), undecided))
    print("cone: %d endpoints; differing points inside %d, outside %d"
          % (endpoints, len(points) - len(outside), len(outside)))
    for point in sorted(points):
        print("  %-7s %s golden/netlist %s"
              % ("outside" if point in outside else "inside", point, points[point]))

    if status == 0:
        sys.exit("FAIL: the netlists were proven equivalent, so the change is not in the netlist")
    if not points:
        sys.exit("FAIL: the run ended (%s) without a differing point" % report.get("verdict"))
    if arguments.strict:
        if not sweep or len(report.get("reasons")) != len(sweep):
            sys.exit("FAIL: the run did not sweep every point (exit %s): %s" % (status, report.get("why")))
        if undecided:
            sys.exit("FAIL: %d points were left undecided, first %s"
                     % (undecided, open_points[0] if open_points else "not named"))
    if outside:
        sys.exit("FAIL: differing point %s lies outside the cone" % outside[0])
    print("PASS: every differing point lies in the cone")


if __name__ == "__main__":
    main()
