#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py
# Sign-off power of one level by unit and cell class
# ============================================================================
"""Sum sign-off's instance power by unit and by cell class, and optionally
list the flip-flops by register group with how many are clocked in every
cycle of their clock."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_COLUMNS = COLUMNS[2:]

# Sign-off groups, in the order printed
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw",
           "pad_power_mw", "workload_ns", "workload_energy_nj")

# Agreement of the summed instances with the report's power_mw
TOTAL_TOLERANCE = 0.001

# Clock-tree cells by instance name: the tree builder's buffers and loads,
# and the cells that the layout's own clock steps add (strip clocks and
# capture leaves in the partition, balance delays and partition trunks at
# the top, and a spare cluster's own leaf buffer where one was added).
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_balance\d)|_(clkbuf_\d+|strip_clock_buffer"
                        r"|capture_clock_\d+_buffer|clock_trunk_\d+_buffer)$")
HOLD_NAME = re.compile(r"^hold\d+$")

# Cell classes by library cell. Latches count as registers.
FLOP_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgc")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
PHYSICAL_CELL = re.compile(r"^sg13g2_(antenna|fill|decap|tie)")
LIBRARY_CELL = re.compile(r"^sg13g2_")

CLASSES = ("macro", "flip-flop", "clock gate", "clock-tree buffer", "hold/delay cell", "other logic",
           "antenna/fill/tap/tie")

NO_HIERARCHY = "(no hierarchy)"
CLOCK_GROUP = "(clock tree)"
SPARE_GROUP = "(spare cells)"

# Activity lines and the setter loop that ends the file
ACTIVITY_SET = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_LOOP = re.compile(r"^foreach \{objects setter\} ")

# A flop is free-running when its clock pin toggles at its clock's rate
FREE_RUNNING_TOLERANCE = 0.005


class BreakdownError(Exception):
    pass


def number(text, where, name):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: {name} is not a number: '{text}'")
    if not math.isfinite(value):
        raise BreakdownError(f"{where}: {name} is not finite: '{text}'")
    return value


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    """Rows of instances.tsv as (instance, cell, internal, switching, leakage, total) in W."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise BreakdownError(f"{path}: empty file")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise BreakdownError(f"{path}:1: header lacks column(s) {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}

    rows = []
    seen = set()
    for number_of_line, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number_of_line}"
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{where}: {len(fields)} fields, header has {len(header)}: '{line}'")
        instance = fields[index["instance"]]
        cell = fields[index["cell"]]
        if not instance or not cell:
            raise BreakdownError(f"{where}: empty instance or cell: '{line}'")
        if instance in seen:
            raise BreakdownError(f"{where}: instance {instance} listed twice")
        seen.add(instance)
        internal, switching, leakage, total = (number(fields[index[column]], where, column)
                                               for column in POWER_COLUMNS)
        parts = internal + switching + leakage
        if abs(total - parts) > 1e-6 * max(abs(total), abs(parts)) + 1e-18:
            raise BreakdownError(f"{where}: total_w {total:g} is not the sum of its parts {parts:g}")
        rows.append((instance, cell, internal, switching, leakage, total))
    if not rows:
        raise BreakdownError(f"{path}: no instance lines")
    return rows


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise BreakdownError(f"{path}: cannot read: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path}: no figures")
    values = {}
    for name in FIGURES:
        if name not in figures:
            raise BreakdownError(f"{path}: no figure {name}")
        values[name] = number(str(figures[name]), path, name)
    if values["power_mw"] <= 0:
        raise BreakdownError(f"{path}: power_mw is not positive")
    values["name"] = report.get("name", "?")
    values["verdict"] = report.get("verdict", "?")
    return values


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path):
    """Toggle density of every pin and port, keyed by its name with '.' for '/'."""
    lines = Path(path).read_text().splitlines()
    activity = {}
    depth = 0
    loop_seen = False
    for number_of_line, line in enumerate(lines, start=1):
        where = f"{path}:{number_of_line}"
        if depth > 0:
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise BreakdownError(f"{where}: unbalanced brace: '{line}'")
            continue
        if not line.strip():
            continue
        if loop_seen:
            raise BreakdownError(f"{where}: line after the setter loop: '{line}'")
        match = ACTIVITY_SET.match(line)
        if match:
            activity[unescape(match.group(1))] = number(match.group(2), where, "density")
            number(match.group(3), where, "duty")
            continue
        if ACTIVITY_LOOP.match(line):
            loop_seen = True
            depth = line.count("{") - line.count("}")
            if depth <= 0:
                raise BreakdownError(f"{where}: setter loop not opened: '{line}'")
            continue
        raise BreakdownError(f"{where}: cannot parse: '{line}'")
    if depth > 0:
        raise BreakdownError(f"{path}: setter loop not closed")
    if not activity:
        raise BreakdownError(f"{path}: no activity lines")
    return activity


# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------

def leaf_name(instance):
    return instance.rsplit("/", 1)[-1]


def unit_of(instance, cell, blocks, spare_prefix):
    if CLOCK_TREE.search(leaf_name(instance)):
        return CLOCK_GROUP
    if "/" in instance or cell in blocks:
        return instance.split("/", 1)[0]
    if spare_prefix and instance.startswith(spare_prefix):
        return SPARE_GROUP
    return NO_HIERARCHY


def class_of(instance, cell, blocks):
    if cell in blocks or not LIBRARY_CELL.match(cell):
        return "macro"
    if FLOP_CELL.match(cell):
        return "flip-flop"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gate"
    if CLOCK_TREE.search(leaf_name(instance)):
        return "clock-tree buffer"
    if DELAY_CELL.match(cell) or HOLD_NAME.match(leaf_name(instance)):
        return "hold/delay cell"
    if PHYSICAL_CELL.match(cell):
        return "antenna/fill/tap/tie"
    return "other logic"


# Generate-loop indices in a scope name read [*], so that a register of a
# loop is one group across its iterations.
def register_group(instance, spare_prefix):
    if spare_prefix and instance.startswith(spare_prefix):
        return f"{spare_prefix}* (spare flip-flops)"
    scoped = re.sub(r"\[\d+\]\.", "[*].", instance)
    return re.match(r"(\[\*\]\.|[^\[$])*", scoped).group(0)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    lines = [title, ""]
    for row in [heading] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.append("")
    return "\n".join(lines)


def milliwatts(value):
    return f"{value * 1e3:.4f}"


def breakdown(rows, blocks, spare_prefix):
    units = defaultdict(lambda: [0, 0, 0.0])
    classes = {name: [0, 0, 0.0] for name in CLASSES}
    for instance, cell, _, _, _, total in rows:
        power = total + blocks.get(cell, 0.0)
        flop = 1 if FLOP_CELL.match(cell) else 0
        for entry in (units[unit_of(instance, cell, blocks, spare_prefix)], classes[class_of(instance, cell, blocks)]):
            entry[0] += 1
            entry[1] += flop
            entry[2] += power
    return units, classes


def registers(rows, activity, clocks, spare_prefix):
    rates = {}
    for clock in clocks:
        if clock not in activity:
            raise BreakdownError(f"clock {clock} has no activity line")
        rates[clock] = activity[clock]
    groups = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for instance, cell, _, _, _, total in rows:
        if not FLOP_CELL.match(cell):
            continue
        pin = instance.replace("/", ".") + ".CLK"
        if pin not in activity:
            raise BreakdownError(f"flip-flop {instance} has no activity on its CLK pin")
        density = activity[pin]
        free = any(abs(density - rate) <= FREE_RUNNING_TOLERANCE * rate for rate in rates.values())
        entry = groups[register_group(instance, spare_prefix)]
        entry[0] += 1
        entry[1] += 1 if free else 0
        entry[2] += total
        entry[3] += total if free else 0.0
    if not groups:
        raise BreakdownError("no flip-flops in the instance file")
    return rates, groups


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("report", help="the same run's report.json")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="hardened block whose own run's power_mw each instance adds")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl, for the register groups")
    parser.add_argument("--clock", action="append", default=[], help="clock port of the level")
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells")
    options = parser.parse_args()

    try:
        report = read_report(options.report)
        blocks = {}
        block_lines = []
        for item in options.block:
            cell, _, path = item.partition("=")
            if not cell or not path:
                raise BreakdownError(f"--block {item}: not CELL=REPORT")
            block = read_report(path)
            blocks[cell] = block["power_mw"] * 1e-3
            block_lines.append(f"{cell}: {block['power_mw']:.4f} mW an instance, from {path}")
        rows = read_instances(options.instances)

        if options.activity and not options.clock:
            raise BreakdownError("--activity needs at least one --clock")
        activity = read_activity(options.activity) if options.activity else None

        output = []
        output.append(table(f"Sign-off figures of {report['name']} ({report['verdict']})", ("figure", "value"),
                            [(name, f"{report[name]:.4f}") for name in FIGURES]))

        units, classes = breakdown(rows, blocks, options.spare_prefix)
        total = sum(entry[2] for entry in units.values())
        block_total = sum(blocks.get(cell, 0.0) for _, cell, _, _, _, _ in rows)
        for cell in blocks:
            if not any(row[1] == cell for row in rows):
                raise BreakdownError(f"--block {cell}: no instance of that cell")

        unit_rows = [(name, cells, flops, milliwatts(power), f"{100 * power / total:.1f}")
                     for name, (cells, flops, power) in sorted(units.items(), key=lambda item: -item[1][2])]
        output.append(table("Power by unit", ("unit", "cells", "flops", "mW", "%"), unit_rows))
        class_rows = [(name, cells, flops, milliwatts(power), f"{100 * power / total:.1f}")
                      for name, (cells, flops, power) in classes.items()]
        output.append(table("Power by cell class", ("class", "cells", "flops", "mW", "%"), class_rows))

        groups_by_class = (("clock_power_mw", ("clock-tree buffer", "clock gate")),
                           ("sequential_power_mw", ("flip-flop",)),
                           ("combinational_power_mw", ("other logic", "hold/delay cell", "antenna/fill/tap/tie")),
                           ("macro_power_mw", ("macro",)))
        output.append(table("Sign-off groups against the cell classes", ("group", "report mW", "classes mW", "classes"),
                            [(name, f"{report[name]:.4f}", milliwatts(sum(classes[member][2] for member in members)),
                              " + ".join(members)) for name, members in groups_by_class]))

        if blocks:
            output.extend(block_lines)
            output.append(f"own share (total less the blocks): {milliwatts(total - block_total)} mW")
            output.append("")

        if activity is not None:
            rates, groups = registers(rows, activity, options.clock, options.spare_prefix)
            group_rows = [(name, count, free, milliwatts(power), milliwatts(free_power))
                          for name, (count, free, power, free_power)
                          in sorted(groups.items(), key=lambda item: (-item[1][2], item[0]))]
            flops = sum(entry[0] for entry in groups.values())
            free = sum(entry[1] for entry in groups.values())
            free_power = sum(entry[3] for entry in groups.values())
            output.append("clock rates: " + ", ".join(f"{clock} {rate:.4g}/s" for clock, rate in rates.items()))
            output.append(f"flip-flops: {flops}, free-running {free}, {milliwatts(free_power)} mW free-running")
            output.append("")
            output.append(table("Flip-flops by register group",
                                ("group", "flops", "free-running", "mW", "mW free-running"), group_rows))

        difference = abs(total * 1e3 - report["power_mw"]) / report["power_mw"]
        output.append(f"sum {total * 1e3:.4f} mW, report power_mw {report['power_mw']:.4f} mW, "
                      f"difference {100 * difference:.4f}% (limit {100 * TOTAL_TOLERANCE:.1f}%)")
        print("\n".join(output))
        if difference > TOTAL_TOLERANCE:
            raise BreakdownError(f"{options.instances}: sum {total * 1e3:.4f} mW differs from "
                                 f"{options.report} power_mw {report['power_mw']:.4f} mW by {100 * difference:.3f}%")
    except (BreakdownError, OSError) as error:
        print(f"power_by_unit: FAIL, {error}")
        return 1
    print("power_by_unit: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
