#!/usr/bin/env python3
# ============================================================================
# routed_nets.py
# Nets whose pins or wires differ between two DEFs
# ============================================================================

import argparse
import re
import sys


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if special is None or nets is None:
        sys.exit(f"routed_nets: {path} has no SPECIALNETS or NETS section")

    found = {}
    for block in re.split(r";\s*\n(?=\s*- )", nets.group(2)):
        block = block.strip().rstrip(";").strip()
        if not block:
            continue
        match = re.match(r"- (\S+)(.*)", block, re.S)
        if match is None:
            sys.exit(f"routed_nets: {path}: cannot read the net at '{block[:60]}'")
        name, rest = match.groups()
        head, _, routes = rest.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+ \S+)\s*\)", head.split("+")[0]))
        wires = frozenset(" ".join(part.split()) for part in routes.split(" NEW "))
        found[name] = (pins, wires)
    if len(found) != int(nets.group(1)):
        sys.exit(f"routed_nets: {path}: {len(found)} nets read, the section gives {nets.group(1)}")
    return " ".join(special.group(1).split()), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()

    base_special, base = read_nets(args.base)
    changed_special, changed = read_nets(args.changed)

    rows = []
    for name in sorted(set(base) | set(changed)):
        if name not in base:
            rows.append(("added", name))
        elif name not in changed:
            rows.append(("removed", name))
        elif base[name][0] != changed[name][0]:
            rows.append(("rewired", name))
        elif base[name][1] != changed[name][1]:
            rows.append(("moved", name))

    for kind, name in rows:
        print(f"{kind:8} {name}")
    counts = {kind: sum(1 for row in rows if row[0] == kind) for kind in ("added", "removed", "rewired", "moved")}
    supply = "unchanged" if base_special == changed_special else "changed"
    print(f"# nets {len(changed)}: added {counts['added']}, removed {counts['removed']}, "
          f"rewired {counts['rewired']}, moved by the router {counts['moved']}; supply wiring {supply}")


if __name__ == "__main__":
    main()
