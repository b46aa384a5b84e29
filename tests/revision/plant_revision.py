#!/usr/bin/env python3
# ============================================================================
# plant_revision.py
# Faults planted in copies of a netlist or DEF
# ============================================================================
"""usage: plant_revision.py FAULT BIT SOURCE COPY

Netlist faults:
  folded  the tie that drives BIT is removed and its loads tied to the
          constant of its value
  shared  the loads of BIT move to the net of another bit of the same value,
          as tie sharing would leave them
  rail    the net of BIT is joined to a constant by an assign
  value   the loads of BIT move to its open tie, with REVISION unchanged
DEF fault:
  apart   the high tie of BIT moves 50 um north"""

import re
import sys

NAME = r"\\u_registers/u_revision/g_bit\[{bit}\]\.u_{kind} "


def tie_statement(text, bit, kind):
    match = re.search(NAME.format(bit=bit, kind=kind) + r"\s*\(\s*\.(L_HI|L_LO)\((.*?)\)\s*\);", text, re.S)
    if not match:
        raise SystemExit(f"plant_revision: no {kind} tie of bit {bit}")
    return match, match.group(2).strip()


def loads(text, net):
    return list(re.finditer(r"\.(\w+)\(" + re.escape(net) + r"\s*\)", text))


def driving(text, bit):
    for kind in ("high", "low"):
        match, net = tie_statement(text, bit, kind)
        if any(pin.group(1) not in ("L_HI", "L_LO") for pin in loads(text, net)):
            return kind, match, net
    raise SystemExit(f"plant_revision: no tie of bit {bit} drives a load")


def move_loads(text, net, new_net):
    def repl(match):
        if match.group(1) in ("L_HI", "L_LO"):
            return match.group(0)
        return f".{match.group(1)}({new_net} )"
    return re.sub(r"\.(\w+)\(" + re.escape(net) + r"\s*\)", repl, text)


def plant_netlist(fault, bit, text):
    kind, match, net = driving(text, bit)
    if fault == "folded":
        text = text[:match.start()] + text[match.end():]
        return move_loads(text, net, "1'b1" if kind == "high" else "1'b0")
    if fault == "shared":
        for other in range(24):
            if other == bit:
                continue
            other_kind, _, other_net = driving(text, other)
            if other_kind == kind:
                return move_loads(text, net, other_net)
        raise SystemExit(f"plant_revision: no other bit of the value of bit {bit}")
    if fault == "rail":
        constant = "1'b1" if kind == "high" else "1'b0"
        return re.sub(r"^endmodule", lambda end: f"  assign {net} = {constant};\n{end.group(0)}", text, count=1,
                      flags=re.M)
    if fault == "value":
        _, open_net = tie_statement(text, bit, "low" if kind == "high" else "high")
        return move_loads(text, net, open_net)
    raise SystemExit(f"plant_revision: unknown netlist fault {fault}")


def plant_def(fault, bit, text):
    if fault != "apart":
        raise SystemExit(f"plant_revision: unknown DEF fault {fault}")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pattern = (r"(-\s+u_registers\\/u_revision\\/g_bit\\\[" + str(bit) +
               r"\\\]\.u_high\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+)(-?\d+)")
    text, count = re.subn(pattern, lambda match: match.group(1) + str(int(match.group(2)) + 50 * units), text)
    if count != 1:
        raise SystemExit(f"plant_revision: high tie of bit {bit} not found in the DEF")
    return text


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    fault, bit, source, copy = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    text = open(source).read()
    planted = plant_def(fault, bit, text) if fault == "apart" else plant_netlist(fault, bit, text)
    if planted == text:
        raise SystemExit(f"plant_revision: {fault} left {source} unchanged")
    open(copy, "w").write(planted)


if __name__ == "__main__":
    main()
