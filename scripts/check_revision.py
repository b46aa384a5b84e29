#!/usr/bin/env python3
# ============================================================================
# check_revision.py
# REVISION tie pairs in a netlist and a layout
# ============================================================================
"""usage: check_revision.py --package PKG --lef LEF [--netlist V] [--def DEF] [--distance UM]

Each of the 24 bits of u_registers/u_revision has a high and a low tie. One
of them drives the bit's net, which logic outside the ties reads, and the
other's output is open. The value that the ties give must be REVISION of
PKG. Connections are read from the netlist and from the DEF, each one given,
and in the DEF the two ties of a bit must stand within the distance
(|dx| + |dy| of their origins, in um)."""

import argparse
import re
import sys

BITS = 24
TIE_NAME = re.compile(r"u_revision/g_bit\[(\d+)\][./]u_(high|low)$")
TIE_CELLS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}
SUPPLY_NAME = re.compile(r"^(VDD|VSS|VPWR|VGND|vdd|vss)$")


class Verdicts:
    def __init__(self):
        self.failed = []
        self.count = 0

    def judge(self, ok, name, detail):
        self.count += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def package_revision(path):
    text = open(path).read()
    match = re.search(r"localparam\s+logic\s*\[23:0\]\s*REVISION\s*=\s*24'h([0-9a-fA-F_]+)\s*;", text)
    if not match:
        raise ValueError(f"{path} has no 24-bit REVISION")
    return int(match.group(1).replace("_", ""), 16)


def pin_directions(path):
    text = open(path).read()
    directions = {}
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", macro.group(2), re.M | re.S):
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1).upper() if direction else "UNKNOWN"
        directions[macro.group(1)] = pins
    if not directions:
        raise ValueError(f"{path} holds no MACRO")
    return directions


VERILOG_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def netlist_connections(path):
    """Instances (name to cell), pins by net, and nets that an assign names."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    instances = {}
    nets = {}
    assigned = set()
    statement = re.compile(rf"^\s*([A-Za-z_][\w$]*)\s+({VERILOG_NAME})\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.([\w$]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    modules = re.findall(r"^\s*module\b", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, not one flat module")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in keywords:
            continue
        name = plain(name)
        instances[name] = cell
        for pin, expression in connection.findall(body + " "):
            for part in expression.strip("{} ").split(","):
                part = part.strip()
                if part:
                    nets.setdefault(plain(part), []).append((name, pin))
    for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M | re.S):
        for side in match.groups():
            for part in side.strip("{} ").split(","):
                assigned.add(plain(part))
    if not instances:
        raise ValueError(f"{path} holds no instances")
    return instances, nets, assigned


def def_layout(path):
    """Instances (name to cell), pins by net, placements and supply nets."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    signal_nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and signal_nets):
        raise ValueError(f"{path} lacks UNITS, COMPONENTS or NETS")
    units = float(units.group(1))
    instances = {}
    placed = {}
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name = plain(match.group(1))
        instances[name] = match.group(2)
        location = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if location:
            placed[name] = (int(location.group(2)) / units, int(location.group(3)) / units)
    nets = {}
    for entry in signal_nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        pins = []
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", match.group(2))[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins.append(("" if inst == "PIN" else plain(inst), pin))
        nets[plain(match.group(1))] = pins
    supplies = set()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for entry in special.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if match:
                supplies.add(plain(match.group(1)))
    return instances, nets, placed, supplies


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_connections(source, instances, nets, joined, directions, revision, verdicts):
    judge = verdicts.judge
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[(inst, pin)] = net

    ties = {}
    for name, cell in instances.items():
        match = TIE_NAME.search(name)
        if match:
            ties.setdefault(int(match.group(1)), {})[match.group(2)] = (name, cell)
    count = sum(len(pair) for pair in ties.values())
    complete = all(bit in ties and len(ties[bit]) == 2 for bit in range(BITS)) and count == 2 * BITS
    judge(complete, f"{source} ties", f"{count} of {2 * BITS} REVISION ties found")

    value = 0
    bit_nets = {}
    for bit in range(BITS):
        pair = ties.get(bit, {})
        problems = []
        driving = []
        for kind in ("high", "low"):
            if kind not in pair:
                problems.append(f"no {kind} tie")
                continue
            name, cell = pair[kind]
            want_cell, output = TIE_CELLS[kind]
            if cell != want_cell:
                problems.append(f"{name} is {cell}, not {want_cell}")
                continue
            net = pins_of.get((name, output))
            others = [entry for entry in nets.get(net, []) if entry != (name, output)] if net else []
            if others:
                driving.append((kind, name, net, others))
        if len(driving) != 1:
            problems.append(f"{len(driving)} of its ties drive a load")
        else:
            kind, name, net, others = driving[0]
            value |= (kind == "high") << bit
            bit_nets.setdefault(net, []).append(bit)
            readers = []
            for inst, pin in others:
                cell = instances.get(inst)
                direction = directions.get(cell, {}).get(pin, "UNKNOWN") if inst else "PORT"
                if direction != "INPUT":
                    problems.append(f"{inst or 'port'} {pin} ({cell or 'port'}, {direction}) on the bit net")
                elif cell.startswith("sg13g2_tie"):
                    problems.append(f"tie {inst} reads the bit net")
                else:
                    readers.append(f"{inst}/{pin}")
            if not readers:
                problems.append(f"net {net} has no logic load")
            if net in joined or SUPPLY_NAME.match(net):
                problems.append(f"net {net} is joined to another net or a rail")
        detail = "; ".join(problems) if problems else \
            f"{driving[0][0]} tie drives {driving[0][2]} into {len(driving[0][3])} load(s)"
        judge(not problems, f"{source} bit {bit}", detail)

    shared = {net: bits for net, bits in bit_nets.items() if len(bits) > 1}
    judge(not shared, f"{source} nets", "one net a bit" if not shared else
          ", ".join(f"{net} holds bits {bits}" for net, bits in shared.items()))
    judge(value == revision, f"{source} value", f"ties give {value:06x}, REVISION is {revision:06x}")


def check_placement(placed, distance, verdicts):
    worst = 0.0
    problems = []
    for bit in range(BITS):
        names = [f"u_registers/u_revision/g_bit[{bit}].u_{kind}" for kind in ("high", "low")]
        if not all(name in placed for name in names):
            problems.append(f"bit {bit} not placed")
            continue
        (high_x, high_y), (low_x, low_y) = (placed[name] for name in names)
        apart = abs(high_x - low_x) + abs(high_y - low_y)
        worst = max(worst, apart)
        if apart > distance:
            problems.append(f"bit {bit} ties {apart:.2f} um apart")
    verdicts.judge(not problems, "def pairs", "; ".join(problems) if problems else
                   f"every pair within {distance:g} um, farthest {worst:.2f} um")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--package", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--distance", type=float, default=10.0)
    options = parser.parse_args()
    if not (options.netlist or options.def_file):
        print("check_revision: FAIL, neither a netlist nor a DEF given")
        return 1

    verdicts = Verdicts()
    try:
        revision = package_revision(options.package)
        directions = pin_directions(options.lef)
        if options.netlist:
            instances, nets, assigned = netlist_connections(options.netlist)
            check_connections("netlist", instances, nets, assigned, directions, revision, verdicts)
        if options.def_file:
            instances, nets, placed, supplies = def_layout(options.def_file)
            check_connections("def", instances, nets, supplies, directions, revision, verdicts)
            check_placement(placed, options.distance, verdicts)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL inputs: {error}")
        print("check_revision: FAIL, cannot read the inputs")
        return 1

    if verdicts.failed:
        print(f"check_revision: FAIL, {len(verdicts.failed)} of {verdicts.count} checks: {', '.join(verdicts.failed)}")
        return 1
    print(f"check_revision: PASS, {verdicts.count} checks, REVISION {revision:06x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
