#!/usr/bin/env python3
# ============================================================================
# report_spares.py
# Spare cell clusters of a level's final DEF
# ============================================================================
"""Spare clusters by place and cell type, held to the level's plan."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

SPARE_NAME = re.compile(r"^spare_([a-z]+)_c(\d+)_r(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_NET = re.compile(r"^spare_([a-z]+)_c(\d+)_r(\d+)_(low|high)_(\d+)$")
FLOP = re.compile(r"^sg13g2_s?df")
TIES = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}

# Limits: the specification's reach of a cluster over the logic rows, the
# kit's fanout limit on a tie, and how far a cell may have strayed from its
# cluster's centre and still serve a change beside it.
REACH_UM = 250.0
TIE_FANOUT = 8
CLUSTER_SPREAD_UM = 50.0


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def make_setting(path, name):
    """Value of an 'export NAME = ...' line of a make file, continuations joined."""
    text = Path(path).read_text().replace("\\\n", " ")
    match = re.search(rf"^export\s+{name}\s*\??=\s*(.*)$", text, re.MULTILINE)
    if not match:
        raise ReportError(f"{path} sets no {name}")
    return match.group(1).split()


def planned_clusters(grid):
    if len(grid) % 7 != 0 or not grid:
        raise ReportError(f"SPARE_GRID has {len(grid)} words, not entries of 7")
    clusters = {}
    for start in range(0, len(grid), 7):
        area, x_min, y_min, x_max, y_max, columns, rows = grid[start:start + 7]
        columns, rows = int(columns), int(rows)
        for row in range(rows):
            for column in range(columns):
                clusters[f"spare_{area}_c{column}_r{row:02d}"] = (area, column, row)
    return clusters


def planned_cells(cells):
    if len(cells) % 2 != 0 or not cells:
        raise ReportError("SPARE_CELLS is not a list of cells and counts")
    return {cells[index]: int(cells[index + 1]) for index in range(0, len(cells), 2)}


def used_spares(path, level):
    """Instances that an ECO put to use at LEVEL, each with what it now does."""
    used = {}
    entries = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 2)
        if len(words) < 3 or not SPARE_NAME.match(words[1]):
            raise ReportError(f"{path}:{number}: not 'LEVEL SPARE FUNCTION': {line}")
        entries += 1
        if words[0] != level:
            continue
        if words[1] in used:
            raise ReportError(f"{path}:{number}: {words[1]} listed twice")
        used[words[1]] = words[2]
    if entries == 0:
        raise ReportError(f"{path} lists no spare")
    return used


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(path):
    """Size in um and input and output pins of each macro, and the size of each site."""
    macros = {}
    sites = {}
    name = pin = site = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE":
            site = words[1]
        elif site and words[0] == "SIZE":
            sites[site] = (float(words[1]), float(words[3]))
        elif site and words[0] == "END" and len(words) > 1 and words[1] == site:
            site = None
        if words[0] == "MACRO":
            site = None
            name = words[1]
            macros[name] = {"size": None, "inputs": set(), "outputs": set()}
        elif name and words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[0] == "DIRECTION":
            kind = {"INPUT": "inputs", "OUTPUT": "outputs"}.get(words[1])
            if kind:
                macros[name][kind].add(pin)
        elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            macros[name]["inputs"].discard(pin)
            macros[name]["outputs"].discard(pin)
        elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return macros, sites


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ReportError(f"the DEF has no {section} section")
    body = re.sub(r"#[^\n]*", "", match.group(1))
    return [part.split() for part in body.split(";") if part.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    if not units:
        raise ReportError("the DEF gives no distance units")
    dbu = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text,
                             re.MULTILINE):
        site = match.group(1)
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append((site, x / dbu, y / dbu, across, up, step_x / dbu, step_y / dbu))
    if not rows:
        raise ReportError("the DEF has no rows")

    components = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            raise ReportError(f"unparsed component: {' '.join(words[:6])}")
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu, words[index + 5])
        components[name] = (master, place)

    pins = defaultdict(list)
    for words in statements(text, "NETS"):
        if words[0] != "-":
            raise ReportError(f"unparsed net: {' '.join(words[:6])}")
        net = words[1].replace("\\", "")
        index = 2
        while index < len(words) and words[index] == "(":
            pins[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
    return rows, components, pins


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def centre(component, macros):
    master, place = component
    x, y, orient = place
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def worst_site(rows, sites, centres):
    """The row site farthest (|dx| + |dy|) from its nearest cluster centre."""
    points = np.array(centres)
    worst = (-1.0, None, None)
    for site, x, y, across, up, step_x, step_y in rows:
        width, height = sites[site]
        for level in range(up):
            site_y = y + level * step_y + height / 2
            xs = x + np.arange(across) * step_x + width / 2
            distance = np.min(np.abs(xs[:, None] - points[None, :, 0]) +
                              np.abs(points[None, :, 1] - site_y), axis=1)
            index = int(np.argmax(distance))
            if distance[index] > worst[0]:
                nearest = int(np.argmin(np.abs(xs[index] - points[:, 0]) + np.abs(points[:, 1] - site_y)))
                worst = (float(distance[index]), (float(xs[index]), site_y), nearest)
    return worst


def check_used(name, master, macros, ties, net_of, pins, problems):
    """Pins of a spare that an ECO put to use: inputs off the ties, an output driving a net."""
    inputs = []
    for pin in sorted(macros[master]["inputs"]):
        net = net_of.get((name, pin))
        inputs.append(f"{pin}={net}")
        if pin == "CLK" and FLOP.match(master):
            if net is None or SPARE_NET.match(net):
                problems.append(f"{name}/CLK: on {net}, not on a clock leaf")
            continue
        drivers = [inst for inst, other in pins.get(net, []) if inst in ties]
        if net is None:
            problems.append(f"{name}/{pin}: open, though the spare is listed as used")
        elif drivers or SPARE_NET.match(net):
            problems.append(f"{name}/{pin}: still on the tie net {net}, though the spare is listed as used")
    outputs = []
    for pin in sorted(macros[master]["outputs"]):
        net = net_of.get((name, pin))
        if net is not None and len(pins[net]) > 1:
            outputs.append(f"{pin}={net}")
    if macros[master]["outputs"] and not outputs:
        problems.append(f"{name}: listed as used, but no output drives a net")
    return inputs, outputs


def report(args):
    macros, sites = read_lef(args.lef)
    plan = planned_clusters(make_setting(args.config, "SPARE_GRID"))
    contents = planned_cells(make_setting(args.settings, "SPARE_CELLS"))
    used = used_spares(args.used, args.level) if args.used else {}
    rows, components, pins = read_def(args.def_file)
    for row in rows:
        if row[0] not in sites:
            raise ReportError(f"{args.lef} has no size for site {row[0]}")
    for master in list(contents) + list(TIES):
        if master not in macros or macros[master]["size"] is None:
            raise ReportError(f"{args.lef} has no size for {master}")

    lines = []
    problems = []

    # Spare cells by cluster
    clusters = defaultdict(dict)
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name}: not a spare cluster's name")
            continue
        prefix = f"spare_{match.group(1)}_c{match.group(2)}_r{match.group(3)}"
        clusters[prefix][name] = component

    missing = sorted(set(plan) - set(clusters))
    unplanned = sorted(set(clusters) - set(plan))
    if missing:
        problems.append(f"{len(missing)} planned clusters missing: {', '.join(missing[:5])}")
    if unplanned:
        problems.append(f"{len(unplanned)} clusters not in the plan: {', '.join(unplanned[:5])}")
    for name in sorted(used):
        master = components.get(name, (None, None))[0]
        if not name.startswith("spare_") or master is None:
            problems.append(f"{name}: listed as used, but the DEF has no such spare")
        elif master in TIES:
            problems.append(f"{name}: listed as used, but a tie is no spare gate")

    # Connections of every spare pin
    net_of = {}
    for net, members in pins.items():
        for inst, pin in members:
            if inst.startswith("spare_"):
                net_of[(inst, pin)] = net

    centres = {}
    free = defaultdict(set)
    used_lines = []
    totals = Counter()
    lines.append(f"{'Cluster':<22} {'x um':>9} {'y um':>9} {'spread um':>9}  cells")
    for prefix in sorted(clusters):
        members = clusters[prefix]
        unplaced = [name for name, (master, place) in members.items() if place is None]
        if unplaced:
            problems.append(f"{prefix}: {len(unplaced)} cells unplaced ({', '.join(unplaced[:3])})")
            continue
        points = [centre(component, macros) for component in members.values()]
        cx = sum(x for x, y in points) / len(points)
        cy = sum(y for x, y in points) / len(points)
        spread = max(abs(x - cx) + abs(y - cy) for x, y in points)
        counts = Counter(master for name, (master, place) in members.items())
        totals.update(counts)
        cells = " ".join(f"{master.removeprefix('sg13g2_')}:{count}" for master, count in sorted(counts.items()))
        lines.append(f"{prefix:<22} {cx:9.2f} {cy:9.2f} {spread:9.2f}  {cells}")
        if spread > CLUSTER_SPREAD_UM:
            problems.append(f"{prefix}: a cell stands {spread:.1f} um from the centre, limit {CLUSTER_SPREAD_UM:.0f} um")
        for master, count in contents.items():
            if counts[master] != count:
                problems.append(f"{prefix}: {counts[master]} x {master}, planned {count}")
        others = set(counts) - set(contents) - set(TIES)
        if others:
            problems.append(f"{prefix}: unplanned cells {', '.join(sorted(others))}")

        # Reach counts from the cells that no ECO has used.
        unused = {name: component for name, component in members.items() if name not in used}
        for name, (master, place) in unused.items():
            if master in contents:
                free[master].add(prefix)
        if any(master in contents for master, place in unused.values()):
            points = [centre(component, macros) for component in unused.values()]
            centres[prefix] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

        # Ties: every input held through a tie of the cluster, the clock
        # excepted, and every output open, but for the cells in use
        cluster_used = any(name in used for name in members)
        ties = {name: master for name, (master, place) in members.items() if master in TIES}
        tie_loads = Counter()
        for name, (master, place) in members.items():
            if master in TIES:
                output, kind = TIES[master]
                net = net_of.get((name, output))
                if net is None and cluster_used:
                    used_lines.append(f"{name:<28} {master:<16} open, its loads all in use")
                    continue
                if net is None or not SPARE_NET.match(net) or not net.startswith(prefix + "_" + kind):
                    problems.append(f"{name}: output on {net}, not a {kind} net of its cluster")
                    continue
                tie_loads[name] = len(pins[net]) - 1
                continue
            if name in used:
                inputs, outputs = check_used(name, master, macros, ties, net_of, pins, problems)
                used_lines.append(f"{name:<28} {master:<16} {used[name]}")
                used_lines.append(f"{'':<28} {'':<16} in {' '.join(inputs)}; out {' '.join(outputs) or 'none'}")
                continue
            for pin in sorted(macros[master]["inputs"]):
                net = net_of.get((name, pin))
                if pin == "CLK" and FLOP.match(master):
                    if net is None or SPARE_NET.match(net):
                        problems.append(f"{name}/CLK: on {net}, not on a clock leaf")
                    continue
                kind = "high" if pin == "RESET_B" else "low"
                drivers = [inst for inst, other in pins.get(net, []) if inst in ties]
                if net is None or len(drivers) != 1 or TIES[ties[drivers[0]]][1] != kind:
                    problems.append(f"{name}/{pin}: on {net}, not held {kind} by a tie of its cluster")
            for pin in sorted(macros[master]["outputs"]):
                if (name, pin) in net_of:
                    problems.append(f"{name}/{pin}: drives {net_of[(name, pin)]}, not open")
        for name, loads in tie_loads.items():
            if loads > TIE_FANOUT:
                problems.append(f"{name}: drives {loads} pins, limit {TIE_FANOUT}")
            if loads == 0 and not cluster_used:
                problems.append(f"{name}: drives nothing")

    # Counts
    lines.append("")
    lines.append(f"{'Cell':<22} {'count':>6}")
    for master, count in sorted(totals.items()):
        lines.append(f"{master:<22} {count:>6}")
    lines.append(f"{'all':<22} {sum(totals.values()):>6}")
    lines.append("")
    planned_total = len(plan) * sum(contents.values())
    counted = sum(count for master, count in totals.items() if master in contents)
    lines.append(f"clusters {len(clusters)} of {len(plan)} planned; cells other than ties {counted} of "
                 f"{planned_total} planned; ties {sum(totals[master] for master in TIES)}")

    # Spares in use
    if args.used:
        lines.append("")
        lines.append(f"used {len(used)} spares of {args.level} listed in {args.used}")
        lines += used_lines

    # Reach over every row site
    if not centres:
        problems.append("no spare cluster placed")
        return lines, problems
    names = sorted(centres)
    distance, site, index = worst_site(rows, sites, [centres[name] for name in names])
    count = sum(row[3] * row[4] for row in rows)
    lines.append(f"reach: {count} row sites in {len(rows)} rows, farthest {distance:.2f} um from a cluster "
                 f"centre, at ({site[0]:.2f}, {site[1]:.2f}) um beside {names[index]}, limit {REACH_UM:.0f} um")
    if distance > REACH_UM:
        problems.append(f"row site at ({site[0]:.2f}, {site[1]:.2f}) um is {distance:.2f} um from the nearest "
                        f"cluster centre, limit {REACH_UM:.0f} um")

    # The reach of each cell type is a figure for the next change, and
    # only the clusters' reach is held to the limit.
    if used:
        lines.append("")
        lines.append(f"{'Reach of unused':<22} {'clusters':>8} {'farthest um':>11}  site")
        for master in sorted(contents):
            holders = sorted(free[master])
            if holders == names:
                lines.append(f"{master:<22} {len(holders):>8} {distance:>11.2f}  as every cluster")
                continue
            if not holders:
                lines.append(f"{master:<22} {0:>8} {'none':>11}  no unused {master} left")
                continue
            far, far_site, far_index = worst_site(rows, sites, [centres[name] for name in holders])
            lines.append(f"{master:<22} {len(holders):>8} {far:>11.2f}  ({far_site[0]:.2f}, {far_site[1]:.2f}) "
                         f"beside {holders[far_index]}{', over ' + format(REACH_UM, '.0f') + ' um' if far > REACH_UM else ''}")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", required=True, help="the cell library's LEF")
    parser.add_argument("--config", required=True, help="the level's config.mk, for SPARE_GRID")
    parser.add_argument("--settings", required=True, help="the shared settings.mk, for SPARE_CELLS")
    parser.add_argument("--used", help="an ECO's list of spares in use: LEVEL INSTANCE FUNCTION")
    args = parser.parse_args()
    try:
        lines, problems = report(args)
    except (OSError, ReportError, ValueError, IndexError, KeyError) as error:
        print(f"report-spares {args.level}: FAIL, {error}")
        return 1
    print(f"Spare cells of {args.level} in {args.def_file}")
    print()
    print("\n".join(lines))
    print()
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"report-spares {args.level}: FAIL, {len(problems)} problems")
        return 1
    print(f"report-spares {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
