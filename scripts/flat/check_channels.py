#!/usr/bin/env python3
# ============================================================================
# check_channels.py
# Channel widths between the placed partitions
# ============================================================================
"""usage: check_channels.py --limit UM DEF LEF

Partitions whose spans overlap across the channel are neighbours; the
channel between each pair of neighbours must be open and no wider than the
limit. The top holds four partitions."""

import argparse
import re
import sys

from verdicts import Verdicts

PARTITION = "cie_partition"


def partition_size(lef_path):
    text = open(lef_path).read()
    macro = re.search(rf"^MACRO {PARTITION}\b(.*?)^END {PARTITION}\b", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{lef_path} has no MACRO {PARTITION}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return float(size.group(1)), float(size.group(2))


def placed_partitions(def_path):
    text = open(def_path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    found = {}
    for entry in components.split(";"):
        match = re.search(rf"-\s+(\S+)\s+{PARTITION}\b.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, x, y, orient = match.groups()
            found[name] = (int(x) / units, int(y) / units, orient)
    return found


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    options = parser.parse_args()

    try:
        width, height = partition_size(options.lef_file)
        placed = placed_partitions(options.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("channels: FAIL, cannot read the layout")
        return 1

    boxes = {}
    for name, (x, y, orient) in placed.items():
        turned = orient in ("R90", "R270", "MXR90", "MYR90")
        w, h = (height, width) if turned else (width, height)
        boxes[name] = (x, y, x + w, y + h)

    verdicts = Verdicts()
    judge = verdicts.judge

    judge(len(boxes) == 4, "partitions", f"{len(boxes)} placed: {', '.join(sorted(boxes))}")

    names = sorted(boxes)
    overlaps = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
                if all(boxes[first][axis] < boxes[second][axis + 2] and boxes[second][axis] < boxes[first][axis + 2]
                       for axis in (0, 1))]
    judge(not overlaps, "overlap", ", ".join(f"{first} on {second}" for first, second in overlaps) or "none")

    # Along each axis, each partition's nearest neighbour beyond its edge.
    channels = []
    for axis in (0, 1):
        other = 1 - axis
        for first in names:
            nearest = None
            for second in names:
                a, b = boxes[first], boxes[second]
                if first == second or a[other + 2] <= b[other] or b[other + 2] <= a[other] \
                        or (first, second) in overlaps or (second, first) in overlaps:
                    continue
                gap = b[axis] - a[axis + 2]
                if b[axis] >= a[axis] and (nearest is None or gap < nearest[1]):
                    nearest = (second, gap)
            if nearest:
                channels.append((first, nearest[0], nearest[1], "north" if axis else "east"))

    judge(len(channels) >= len(boxes) - 1, "neighbours", f"{len(channels)} channels found")
    for first, second, gap, side in channels:
        judge(0 <= gap <= options.limit, f"channel {first} to {second}",
              f"{gap:.2f} um to the {side} (0 to {options.limit})")

    return verdicts.close("channels")


if __name__ == "__main__":
    sys.exit(main())
