#!/usr/bin/env python3
# ============================================================================
# read_antenna.py
# Antenna ratios from the stricter deck's report
# ============================================================================
"""usage: read_antenna.py --margin PERCENT [--seconds S] [--gds F] [--top T] REPORT

Every net over a rule's limit is listed once for each place where it stands
in the top cell. A net fails above the limit plus the margin. Items of the
rules that give no ratio fail at once."""

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Property of each step's own ratio and of its running sum, as the deck
# names them
METAL_STEPS = {
    "Metal1":    ("m1_ratio", "m1_ratio"),
    "Metal2":    ("m2_ratio", "sum_m1_m2"),
    "Metal3":    ("m3_ratio", "sum_m1_m3"),
    "Metal4":    ("m4_ratio", "sum_m1_m4"),
    "Metal5":    ("m5_ratio", "sum_m1_m5"),
    "TopMetal1": ("tm1_ratio", "sum_m1_tm1"),
    "TopMetal2": ("tm2_ratio", "sum_m1_tm2"),
}
VIA_STEPS = {
    "Via1":    ("v1_ratio", "sum_v1"),
    "Via2":    ("v2_ratio", "sum_v1_v2"),
    "Via3":    ("v3_ratio", "sum_v1_v3"),
    "Via4":    ("v4_ratio", "sum_v1_v4"),
    "TopVia1": ("tv1_ratio", "sum_v1_tv1"),
    "TopVia2": ("tv2_ratio", "sum_v1_tv2"),
}
STEP_RATIOS = [own for own, _ in METAL_STEPS.values()] + [own for own, _ in VIA_STEPS.values()]

# Ant.b and Ant.d are the rules without a diode, the only ones that the
# stricter deck can fill. Ant.e and Ant.f stay empty there.
RATIO_RULES = {"Ant.b": METAL_STEPS, "Ant.d": VIA_STEPS}
EMPTY_RULES = ["Ant.e", "Ant.f"]
PLAIN_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
EXPECTED = (PLAIN_RULES + [f"{rule}_{metal}" for rule in ("Ant.b", "Ant.e") for metal in METALS]
            + [f"{rule}_{via}" for rule in ("Ant.d", "Ant.f") for via in VIAS])


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report database
# ----------------------------------------------------------------------------

def parse_trans(text):
    """A KLayout transformation such as 'r90 *1 583.84,3.78' as a function."""
    match = re.fullmatch(r"\s*(?:([rm])(\d+))?\s*(?:\*([-\d.e]+))?\s*([-\d.e]+),([-\d.e]+)\s*", text)
    if not match:
        raise ReportError(f"transformation not understood: {text!r}")
    kind, angle, magnification, dx, dy = match.groups()
    angle = math.radians(float(angle or 0))
    magnification = float(magnification or 1)
    mirror = kind == "m"
    dx, dy = float(dx), float(dy)

    def apply(x, y):
        if mirror:
            # KLayout's m<a> mirrors at the axis through the origin at a degrees
            cos, sin = math.cos(2 * angle), math.sin(2 * angle)
            x, y = x * cos + y * sin, x * sin - y * cos
        else:
            cos, sin = math.cos(angle), math.sin(angle)
            x, y = x * cos - y * sin, x * sin + y * cos
        return x * magnification + dx, y * magnification + dy
    return apply


def parse_points(text):
    points = []
    for contour in text.split("/"):
        for pair in contour.split(";"):
            x, y = pair.split(",")
            points.append((float(x), float(y)))
    return points


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is no report database")

    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name.strip("'")] = category.findtext("description") or ""

    references = {}
    for cell in root.findall("cells/cell"):
        name = cell.findtext("name")
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        references[key] = [(ref.findtext("parent"), parse_trans(ref.findtext("trans")))
                           for ref in cell.findall("references/ref")]

    items = []
    for item in root.findall("items/item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        shapes = []
        values = {}
        for value in item.findall("values/value"):
            text = (value.text or "").strip()
            shape = re.fullmatch(r"(polygon|box|edge|edge-pair|path): \((.*)\)", text)
            number = re.fullmatch(r"\[#(\w+)\] float: ([-+\d.eE]+|nan|inf)", text)
            if shape:
                points = parse_points(shape.group(2).replace("|", ";").replace("/", ";"))
                shapes.extend(points)
            elif number:
                values[number.group(1)] = float(number.group(2))
            else:
                raise ReportError(f"value not understood in a {category} item: {text!r}")
        if not shapes:
            raise ReportError(f"a {category} item in {cell} has no shape")
        items.append((category, cell, shapes, values))
    return root.findtext("top-cell"), categories, references, items


def placements(cell, top, references, depth=0):
    """Every transformation from CELL to the top cell."""
    if cell == top:
        return [lambda x, y: (x, y)]
    if depth > 32 or cell not in references or not references[cell]:
        raise ReportError(f"cell {cell} has no path to {top}")
    found = []
    for parent, trans in references[cell]:
        for upper in placements(parent, top, references, depth + 1):
            found.append(lambda x, y, upper=upper, trans=trans: upper(*trans(x, y)))
    return found


def limit_of(description):
    match = re.search(r"(?:=|:)\s*(\d+(?:\.\d+)?)\.?\s*$", description)
    if not match:
        raise ReportError(f"no limit in the rule text {description!r}")
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Nets over the limit
# ----------------------------------------------------------------------------

def collect(top, categories, references, items, margin):
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        raise ReportError(f"report sections missing: {', '.join(missing)}")

    # The items of one net share its cell and its own ratio on every
    # layer, and stand once in each rule step that the net breaks.
    nets = {}
    plain = []
    for category, cell, shapes, values in items:
        rule, _, step = category.partition("_")
        if rule in RATIO_RULES and step in RATIO_RULES[rule]:
            own, total = RATIO_RULES[rule][step]
            if total not in values or any(name not in values for name in STEP_RATIOS):
                raise ReportError(f"a {category} item in {cell} lacks its ratios")
            limit = limit_of(categories[category])
            if values[total] < limit:
                raise ReportError(f"a {category} item in {cell} reads {values[total]:.3f}, under its limit {limit}")
            key = (rule, cell, tuple(values[name] for name in STEP_RATIOS))
            net = nets.setdefault(key, {"rule": rule, "cell": cell, "limit": limit, "ratio": 0.0,
                                        "first": None, "shapes": [], "values": values})
            if values[total] > net["ratio"]:
                net["ratio"] = values[total]
            steps = list(RATIO_RULES[rule])
            if net["first"] is None or steps.index(step) < steps.index(net["first"]):
                net["first"] = step
            net["shapes"].extend(shapes)
        elif rule in EMPTY_RULES or category in PLAIN_RULES:
            plain.append((category, cell, shapes))
        else:
            raise ReportError(f"item of an unknown rule {category}")

    rows = []
    for net in nets.values():
        steps = RATIO_RULES[net["rule"]]
        main = max(steps, key=lambda step: net["values"][steps[step][0]])
        xs = [x for x, _ in net["shapes"]]
        ys = [y for _, y in net["shapes"]]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        bar = net["limit"] * (1 + margin / 100)
        for place in placements(net["cell"], top, references):
            x, y = place(*centre)
            rows.append({"rule": net["rule"], "limit": net["limit"], "bar": bar, "ratio": net["ratio"],
                         "first": net["first"], "main": main, "share": net["values"][steps[main][0]],
                         "x": x, "y": y, "cell": net["cell"].split(":")[0]})
    rows.sort(key=lambda row: -row["ratio"] / row["limit"])

    others = []
    for category, cell, shapes in plain:
        xs = [x for x, _ in shapes]
        ys = [y for _, y in shapes]
        for place in placements(cell, top, references):
            x, y = place((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            others.append({"rule": category, "x": x, "y": y, "cell": cell.split(":")[0]})
    return rows, others


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--seconds", type=int)
    parser.add_argument("--gds", default="")
    parser.add_argument("--top", default="")
    parser.add_argument("report")
    options = parser.parse_args()

    print("Stricter antenna check")
    print(f"gds      {options.gds}")
    print(f"top      {options.top}")
    print(f"report   {options.report}")
    print(f"margin   {options.margin:g} % over each rule's limit")
    try:
        top, categories, references, items = read_report(options.report)
        if options.top and top != options.top:
            raise ReportError(f"the report's top cell is {top}, not {options.top}")
        rows, others = collect(top, categories, references, items, options.margin)
    except (ReportError, ValueError) as error:
        print(f"antenna-strict: FAIL, {error}")
        return 1

    print()
    print(f"{'rule':<7} {'limit':>6} {'bar':>6} {'ratio':>8}  {'first over':<10} {'main layer':<10} "
          f"{'share':>8} {'x um':>9} {'y um':>9}  cell")
    for row in rows:
        print(f"{row['rule']:<7} {row['limit']:>6g} {row['bar']:>6g} {row['ratio']:>8.2f}  {row['first']:<10} "
              f"{row['main']:<10} {row['share']:>8.2f} {row['x']:>9.2f} {row['y']:>9.2f}  {row['cell']}")
    for row in others:
        print(f"{row['rule']:<7} {'':>6} {'':>6} {'':>8}  {'':<10} {'':<10} {'':>8} "
              f"{row['x']:>9.2f} {row['y']:>9.2f}  {row['cell']}")
    print()

    over_bar = [row for row in rows if row["ratio"] > row["bar"]]
    metal = [row for row in rows if row["rule"] == "Ant.b"]
    if rows:
        worst = rows[0]
        print(f"largest  {worst['ratio']:.2f} ({worst['rule']}, limit {worst['limit']:g}) "
              f"at ({worst['x']:.2f}, {worst['y']:.2f}) in {worst['cell']}")
    else:
        print("largest  none over a limit")
    if metal:
        print(f"largest  {metal[0]['ratio']:.2f} of metal (Ant.b)")
    print(f"count    {len(rows)} over the limit, {len(over_bar)} over the bar, "
          f"{len(others)} items of rules without a ratio")
    if options.seconds is not None:
        print(f"seconds  {options.seconds}")

    failed = len(over_bar) + len(others)
    if failed:
        print(f"antenna-strict: FAIL, {len(over_bar)} nets over the bar, {len(others)} other items")
        return 1
    print(f"antenna-strict: PASS, {len(rows)} nets over the limit and none over the bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
