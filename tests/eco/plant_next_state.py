#!/usr/bin/env python3
# ============================================================================
# plant_next_state.py
# Holds one register of a netlist copy
# ============================================================================
# usage: plant_next_state.py NETLIST REGISTER OUT
# Every bit of REGISTER (REGISTER$CELL or REGISTER[N]$CELL) takes its own
# output as its data input, so that it holds its value.

import re
import sys

netlist, register, out = sys.argv[1:]
text = open(netlist).read()

instance = re.compile(r"(\n\s*sg13g2_\w+\s+)\\(" + re.escape(register) + r"(?:\[\d+\])?\$\S*)(\s*\()(.*?)(\);)", re.S)


def hold(match):
    pins = match.group(4)
    output = re.search(r"\.Q\(([^()]*)\)", pins)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if not output or not data or not output.group(1).strip():
        sys.exit("plant_next_state: %s has no D or no connected Q" % match.group(2))
    print("held %s: D from %s to %s" % (match.group(2), data.group(1).strip(), output.group(1).strip()))
    pins = pins[:data.start(1)] + output.group(1) + pins[data.end(1):]
    return match.group(1) + "\\" + match.group(2) + match.group(3) + pins + match.group(5)


text, count = instance.subn(hold, text)
if not count:
    sys.exit("plant_next_state: no register %s in %s" % (register, netlist))
open(out, "w").write(text)
