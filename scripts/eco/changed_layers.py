#!/usr/bin/env python3
# ============================================================================
# changed_layers.py
# Layers of the wires that differ between two DEFs
# ============================================================================

import argparse
import collections
import re
import sys

from routed_nets import read_nets


def layers_of(element):
    tokens = element.replace("(", " ").replace(")", " ").split()
    if not tokens:
        return []
    found = [tokens[0]]
    for token in tokens[1:]:
        if re.match(r"^-?\d+$|^\*$", token) or token in ("RECT", "VIRTUAL", "MASK"):
            continue
        found.append(token)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    base_special, base = read_nets(args.base)
    changed_special, changed = read_nets(args.changed)
    if base_special != changed_special:
        print("changed_layers: FAIL, the supply wiring differs")
        sys.exit(1)

    counts = collections.Counter()
    for name in set(base) | set(changed):
        old = base.get(name, (frozenset(), frozenset()))[1]
        new = changed.get(name, (frozenset(), frozenset()))[1]
        for element in old ^ new:
            for layer in layers_of(element):
                counts[layer] += 1

    for layer, count in sorted(counts.items()):
        print(f"{layer:24} {count}")
    print(f"# {sum(counts.values())} wire and via elements differ on {len(counts)} layers or vias; supply wiring unchanged")


if __name__ == "__main__":
    main()
