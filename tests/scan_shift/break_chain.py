#!/usr/bin/env python3
# ============================================================================
# break_chain.py
# Netlist copy with a scan chain fault
# ============================================================================
"""Write a copy of a netlist with one chain link cut or two links exchanged.

The case file holds one command, 'cut CHAIN POSITION' or 'swap CHAIN FIRST
SECOND', with positions counted from scan_in in the order that the trace
wrote (order.txt).
"""

import re
import sys
from pathlib import Path


def flop_names(order_path, chain):
    names = {}
    for line in Path(order_path).read_text().splitlines():
        index, position, name = line.split(maxsplit=2)
        if int(index) == chain:
            names[int(position)] = name
    return names


def scan_input(text, flop, pin="SCD"):
    """Span of the connection inside .PIN( ) of one instance."""
    start = re.search(r"\s" + re.escape(flop) + r"\s+\(", text)
    if start is None:
        raise SystemExit(f"break_chain: no instance {flop}")
    end = text.index(";", start.end())
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start.end(), end)
    if match is None:
        raise SystemExit(f"break_chain: {flop} has no {pin} connection")
    return match.start(1), match.end(1)


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: break_chain.py NETLIST ORDER CASE OUTPUT")
    netlist, order, case, output = sys.argv[1:]
    text = Path(netlist).read_text()
    command = [line.split() for line in Path(case).read_text().splitlines()
               if line.strip() and not line.startswith("#")][0]
    names = flop_names(order, int(command[1]))
    positions = [int(value) for value in command[2:]]
    for position in positions:
        if position not in names:
            raise SystemExit(f"break_chain: chain {command[1]} has no flop {position}")

    if command[0] == "cut":
        start, end = scan_input(text, names[positions[0]])
        text = text[:start] + text[end:]
    elif command[0] == "swap":
        first = scan_input(text, names[positions[0]])
        second = scan_input(text, names[positions[1]])
        if first > second:
            first, second = second, first
        first_net = text[first[0]:first[1]]
        second_net = text[second[0]:second[1]]
        text = (text[:first[0]] + second_net + text[first[1]:second[0]]
                + first_net + text[second[1]:])
    else:
        raise SystemExit(f"break_chain: unknown command {command[0]}")
    Path(output).write_text(text)


if __name__ == "__main__":
    main()
