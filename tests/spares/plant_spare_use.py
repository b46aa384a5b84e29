#!/usr/bin/env python3
# ============================================================================
# plant_spare_use.py
# One spare buffer spliced into a DEF copy
# ============================================================================
"""Copies a DEF with a spare buffer put in front of the D pin of the flop
nearest to it, as a metal-only change would join it: the buffer's input
leaves its tie net for the flop's D net, and its output drives the flop's D
on a new net."""

import re
import sys


def pin_token(instance, pin):
    return f"( {instance} {pin} )"


def main():
    if len(sys.argv) != 6:
        print("usage: plant_spare_use.py DEF SPARE INPUT OUTPUT OUT", file=sys.stderr)
        return 2
    source, spare, input_pin, output_pin, target = sys.argv[1:]
    text = open(source).read()

    placed = {}
    for match in re.finditer(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE):
        placed[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if spare not in placed:
        print(f"plant_spare_use: {source} has no placed {spare}", file=sys.stderr)
        return 1

    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not nets:
        print(f"plant_spare_use: no NETS section in {source}", file=sys.stderr)
        return 1
    entries = re.findall(r"^\s*- .*?;\s*$", nets.group(2), re.MULTILINE | re.DOTALL)

    # The spare's tie net and the D nets of flops outside the clusters
    tie_entry = None
    candidates = []
    for entry in entries:
        name = entry.split()[1]
        if pin_token(spare, input_pin) in entry:
            tie_entry = entry
        if name.startswith("spare_"):
            continue
        for instance in re.findall(r"\( (\S+) D \)", entry):
            if not instance.startswith("spare_") and instance in placed:
                candidates.append((instance, entry))
    if tie_entry is None or not tie_entry.split()[1].startswith("spare_"):
        print(f"plant_spare_use: {spare}/{input_pin} is on no spare tie net", file=sys.stderr)
        return 1
    if not candidates:
        print("plant_spare_use: no flop D pin found", file=sys.stderr)
        return 1

    x, y = placed[spare]
    flop, flop_entry = min(candidates, key=lambda item: abs(placed[item[0]][0] - x) + abs(placed[item[0]][1] - y))
    new_tie = tie_entry.replace(" " + pin_token(spare, input_pin), "", 1)
    new_flop = flop_entry.replace(pin_token(flop, "D"), pin_token(spare, input_pin), 1)
    added = f"    - plant_{spare}_{output_pin} {pin_token(spare, output_pin)} {pin_token(flop, 'D')} + USE SIGNAL ;"

    body = nets.group(2).replace(tie_entry, new_tie, 1).replace(flop_entry, new_flop, 1)
    body = body + added + "\n"
    text = text[:nets.start()] + f"NETS {int(nets.group(1)) + 1} ;\n" + body + text[nets.end(2):]
    open(target, "w").write(text)
    print(f"plant_spare_use: {spare} drives {flop}/D on plant_{spare}_{output_pin}, "
          f"its {input_pin} on {flop_entry.split()[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
