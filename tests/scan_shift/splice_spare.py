#!/usr/bin/env python3
# ============================================================================
# splice_spare.py
# Netlist copy with a spare flop put to use
# ============================================================================
"""Write a copy of a netlist in which a spare flop is put to use after flop
POSITION of chain CHAIN (positions as in order.txt).

'splice' joins it into the chain as a metal-only change does: its SCD takes
the net on the next flop's SCD, its Q drives the next flop's SCD on a new
net and its SCE the next flop's scan enable. 'functional' only moves its D
onto the next flop's D net and leaves SCD and SCE on their ties."""

import re
import sys
from pathlib import Path

from break_chain import flop_names, scan_input

SPLICE_NET = "plant_scan_splice"


def replace(text, span, value):
    return text[:span[0]] + value + text[span[1]:]


def main():
    if len(sys.argv) != 8:
        raise SystemExit("usage: splice_spare.py NETLIST ORDER MODE CHAIN POSITION SPARE OUTPUT")
    netlist, order, mode, chain, position, spare, output = sys.argv[1:]
    text = Path(netlist).read_text()
    names = flop_names(order, int(chain))
    following = int(position) + 1
    if following not in names:
        raise SystemExit(f"break_chain: chain {chain} has no flop after {position}")
    after = names[following]
    for pin in ("D", "SCD", "SCE"):
        span = scan_input(text, spare, pin)
        if not text[span[0]:span[1]].startswith("spare_"):
            raise SystemExit(f"splice_spare: {spare}/{pin} is not on a spare tie")

    if mode == "functional":
        data = text[slice(*scan_input(text, after, "D"))]
        text = replace(text, scan_input(text, spare, "D"), data)
    elif mode == "splice":
        shift_in = text[slice(*scan_input(text, after, "SCD"))]
        enable = text[slice(*scan_input(text, after, "SCE"))]
        text = replace(text, scan_input(text, after, "SCD"), SPLICE_NET)
        text = replace(text, scan_input(text, spare, "SCE"), enable)
        text = replace(text, scan_input(text, spare, "SCD"), shift_in)
        start = re.search(r"\s" + re.escape(spare) + r"\s+\(", text)
        text = text[:start.end()] + f".Q({SPLICE_NET}),\n    " + text[start.end():]
        header = re.search(r"^module\s.*?\);\n", text, re.MULTILINE | re.DOTALL)
        text = text[:header.end()] + f" wire {SPLICE_NET};\n" + text[header.end():]
    else:
        raise SystemExit(f"splice_spare: unknown mode {mode}")
    Path(output).write_text(text)
    print(f"splice_spare: {mode} {spare} after chain {chain} flop {position}, before {after}")


if __name__ == "__main__":
    main()
