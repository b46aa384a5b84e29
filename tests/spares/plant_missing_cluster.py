#!/usr/bin/env python3
# ============================================================================
# plant_missing_cluster.py
# One spare cluster taken out of a DEF copy
# ============================================================================
"""Copies a DEF without the components and nets of one spare cluster."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: plant_missing_cluster.py DEF CLUSTER OUT", file=sys.stderr)
        return 2
    source, cluster, target = sys.argv[1:]
    text = open(source).read()
    prefix = re.escape(cluster) + "_"
    removed = {}
    for section in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
        if not match:
            print(f"plant_missing_cluster: no {section} section in {source}", file=sys.stderr)
            return 1
        entries = re.findall(r"^\s*- .*?;\s*$", match.group(2), re.MULTILINE | re.DOTALL)
        kept = [entry for entry in entries if not re.match(rf"\s*- {prefix}", entry)]
        removed[section] = len(entries) - len(kept)
        body = f"{section} {len(kept)} ;\n" + "\n".join(entry.strip("\n") for entry in kept) + "\n"
        text = text[:match.start()] + body + text[match.start(2) + len(match.group(2)):]
    # The cluster's flop clocks stay on their leaves; those pins go too.
    text, pins = re.subn(rf"\( {prefix}\S+ \S+ \)", "", text)
    if removed["COMPONENTS"] == 0:
        print(f"plant_missing_cluster: {source} has no cell of {cluster}", file=sys.stderr)
        return 1
    open(target, "w").write(text)
    print(f"plant_missing_cluster: {cluster} out, {removed['COMPONENTS']} components, "
          f"{removed['NETS']} nets and {pins} leaf pins removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
