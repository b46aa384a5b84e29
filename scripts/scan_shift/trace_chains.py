#!/usr/bin/env python3
# ============================================================================
# trace_chains.py
# Scan chains traced through a gate netlist
# ============================================================================
"""Scan chains of a level, traced from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")
# Spare flops stand outside the chains while D, SCD and SCE are on the
# ties of their cluster; a spare that an ECO uses is checked like any flop.
SPARE = re.compile(r"^\\?spare_")
SPARE_INPUTS = ("D", "SCD", "SCE")


CHAIN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
EXPECTED_LINE = re.compile(r"chain (\d+): (\d+) flops", re.IGNORECASE)


def unused_spare(instance, connections):
    if not SPARE.match(instance):
        return False
    return all(connections.get(pin) and all(SPARE.match(str(bit)) for bit in connections[pin])
               for pin in SPARE_INPUTS)

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(32))]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(size) if size else 32
    if base == 10:
        value = int(digits)
        bits = ["1" if value >> bit & 1 else "0" for bit in reversed(range(width))]
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xXzZ?":
                bits += ["x"] * step
            else:
                bits += list(format(int(digit, base), f"0{step}b"))
        bits = (["0"] * width + bits)[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits_of(self, name):
        """Bits of a declared name, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, port):
        return self.bits_of(port)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise SyntaxError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            raise SyntaxError(f"expected a name, found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_pair(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection or assignment, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.items[self.position + 1][1] == "{":
                    count = int(self.take())
                    inner = self.expression(module)
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.identifier()
        if name.startswith("\\"):
            name = name.rstrip()
        if self.peek()[1] == "[":
            msb, lsb = self.range_pair()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits_of(name)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module_body()
                found[module.name] = module
        return found

    def module_body(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.skip_statement()

    def declaration(self, module):
        direction = self.take()
        span = None
        if self.peek()[1] == "[":
            span = self.range_pair()
        while True:
            name = self.identifier()
            if span is not None:
                module.ranges[name] = span
            if direction in ("input", "output", "inout"):
                module.direction[name] = direction
            value = self.take()
            if value == ";":
                return
            if value == "=":
                self.skip_statement()
                return

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        name = self.identifier().rstrip()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, connections)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Aliases:
    """Nets joined by assign statements."""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants stay the representative, so a tied net reads as one
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


class Netlist:
    """One module's nets, loads and ports, with its sub-modules resolved."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.aliases = Aliases()
        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.aliases.join(source, target)
        self.loads = defaultdict(list)
        self.output_ports = defaultdict(list)
        self.pins = {}
        for name, (cell, connections) in module.instances.items():
            pin_bits = {}
            for pin, bits in connections.items():
                names = self.pin_names(cell, pin, len(bits))
                for pin_name, bit in zip(names, bits):
                    net = self.aliases.find(bit)
                    pin_bits[pin_name] = net
                    self.loads[net].append((name, pin_name))
            self.pins[name] = pin_bits
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in module.port_bits(port):
                    self.output_ports[self.aliases.find(bit)].append(bit)

    def pin_names(self, cell, pin, width):
        if cell in self.modules:
            return self.modules[cell].port_bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in reversed(range(width))]

    def cell(self, instance):
        return self.module.instances[instance][0]

    def net(self, bit):
        return self.aliases.find(bit)

    def successors(self, start):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        pending = [(self.net(start), 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                match = CHAIN_PORT.match(port)
                if match and match.group(1) == "out":
                    found.append(("port", port, inverted))
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                pins = self.pins[instance]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif BUFFER.match(cell) and pin == "A" and "X" in pins:
                    pending.append((pins["X"], inverted))
                elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inverted ^ 1))
                elif cell in self.modules and CHAIN_PORT.match(pin):
                    if CHAIN_PORT.match(pin).group(1) == "in":
                        found.append(("block", (instance, pin), inverted))
        return found


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.order = []
        self.inverted = 0
        self.end = None
        self.problems = []

    @property
    def length(self):
        return len(self.order)


class Level:
    def __init__(self, name, modules, cache=None):
        self.name = name
        self.modules = modules
        self.netlist = Netlist(modules[name], modules)
        self.cache = {} if cache is None else cache
        self.chains = {}
        self.reached = set()
        self.blocks = {}
        self.problems = []

    def chain_ports(self):
        indices = set()
        for port in self.netlist.module.ports:
            for bit in self.netlist.module.port_bits(port):
                match = CHAIN_PORT.match(bit)
                if match:
                    indices.add(int(match.group(2)))
        return sorted(indices)

    def block(self, instance):
        """The traced level of a sub-module instance, one trace per module."""
        if instance not in self.blocks:
            cell = self.netlist.cell(instance)
            if cell not in self.cache:
                inner = Level(cell, self.modules, cache=self.cache)
                inner.trace()
                self.cache[cell] = inner
            self.blocks[instance] = self.cache[cell]
        return self.blocks[instance]

    def trace(self):
        for index in self.chain_ports():
            self.chains[index] = self.trace_chain(index)
        self.check_flops()
        return self

    def trace_chain(self, index):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        previous = "scan_in"
        inverted = 0
        while True:
            found = self.netlist.successors(net)
            if not found:
                if previous == "scan_in":
                    chain.problems.append("not stitched: scan_in drives no scan flop")
                else:
                    chain.problems.append(f"broken after {previous}: its output reaches no chain element")
                return chain
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:3])
                chain.problems.append(f"forks after {previous} into {len(found)} elements ({names})")
                return chain
            kind, item, flip = found[0]
            inverted ^= flip
            if kind == "port":
                if item != f"scan_out[{index}]":
                    chain.problems.append(f"ends on {item}")
                chain.end = item
                chain.inverted = inverted
                return chain
            if kind == "block":
                instance, pin = item
                inner = self.block(instance)
                inner_index = int(CHAIN_PORT.match(pin).group(2))
                inner_chain = inner.chains.get(inner_index)
                if inner_chain is None or inner_chain.end is None:
                    chain.problems.append(f"enters {instance} at {pin}, whose chain does not come out")
                    return chain
                for name in inner_chain.order:
                    chain.order.append(f"{instance}/{name}")
                inverted ^= inner_chain.inverted
                out_pin = inner_chain.end
                net = self.netlist.pins[instance].get(out_pin)
                previous = f"{instance}/{out_pin}"
                if net is None:
                    chain.problems.append(f"{instance} leaves {out_pin} unconnected")
                    return chain
                continue
            if item in self.reached:
                chain.problems.append(f"loops back to {item}")
                return chain
            self.reached.add(item)
            chain.order.append(item)
            previous = item
            pins = self.netlist.pins[item]
            net = pins.get("Q")
            if net is None:
                net = pins.get("Q_N")
                inverted ^= 1
            if net is None:
                chain.problems.append(f"broken after {item}: no output connected")
                return chain

    def check_flops(self):
        unchained = []
        plain = []
        self.spares = 0
        for instance, (cell, connections) in self.netlist.module.instances.items():
            if unused_spare(instance, connections):
                self.spares += 1
                continue
            if SCAN_FLOP.match(cell) and instance not in self.reached:
                unchained.append(instance)
            elif PLAIN_FLOP.match(cell):
                plain.append(instance)
        self.scan_flops = sum(1 for instance, (cell, connections) in self.netlist.module.instances.items()
                              if SCAN_FLOP.match(cell) and not unused_spare(instance, connections))
        self.plain_flops = len(plain)
        self.unchained = unchained
        if unchained:
            self.problems.append(f"{self.name}: {len(unchained)} scan flops on no chain "
                                 f"({', '.join(unchained[:3])})")
        if plain:
            self.problems.append(f"{self.name}: {len(plain)} flops without scan "
                                 f"({', '.join(plain[:3])})")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def expected_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = EXPECTED_LINE.search(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise SystemExit(f"trace_chains: {path} holds no chain lengths")
    return lengths


def write_package(path, level, lengths, inversions):
    chains = len(lengths)
    lines = [
        "// generated by trace_chains.py",
        "package scan_chains_pkg;",
        f"  localparam string LEVEL = \"{level}\";",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(value) for value in inversions)}}};",
        "endpackage",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="folder for the report and the chain package")
    parser.add_argument("--expect", help="report with lines 'chain N: M flops'")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        modules.update(Parser(Path(path).read_text()).modules())
    if arguments.level not in modules:
        raise SystemExit(f"trace_chains: no module {arguments.level} in {' '.join(arguments.netlists)}")

    level = Level(arguments.level, modules).trace()
    expected = expected_lengths(arguments.expect) if arguments.expect else {}

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = [f"level {arguments.level}", f"netlists {' '.join(arguments.netlists)}"]
    problems = []
    lengths = []
    inversions = []
    for index, chain in sorted(level.chains.items()):
        if chain.end is not None:
            first, last = chain.order[0] if chain.order else "-", chain.order[-1] if chain.order else "-"
            report.append(f"chain {index}: {chain.length} flops, "
                          f"{'inverted' if chain.inverted else 'not inverted'}, from {first} to {last}")
        else:
            report.append(f"chain {index}: not traced")
        for problem in chain.problems:
            problems.append(f"chain {index}: {problem}")
        simulated = chain.length if chain.end is not None else 0
        if index in expected:
            if chain.end is None:
                problems.append(f"chain {index}: not traced to scan_out, {expected[index]} flops expected")
            elif chain.length != expected[index]:
                problems.append(f"chain {index}: {chain.length} flops traced against {expected[index]} expected")
            simulated = expected[index]
        lengths.append(simulated)
        inversions.append(chain.inverted if chain.end is not None else 0)
    missing = sorted(set(expected) - set(level.chains))
    for index in missing:
        problems.append(f"chain {index}: expected, but the level has no such scan port")

    levels = [level] + list(dict.fromkeys(level.blocks.values()))
    for traced in levels:
        report.append(f"module {traced.name}: {traced.scan_flops} scan flops, "
                      f"{len(traced.unchained)} on no chain, {traced.plain_flops} without scan, "
                      f"{traced.spares} unused spare flops passed over")
        problems += traced.problems
    report += [f"FAIL {problem}" for problem in problems]
    report.append("TRACE PASS" if not problems else f"TRACE FAIL ({len(problems)} faults)")

    (out / "chains.txt").write_text("\n".join(report) + "\n")
    with open(out / "order.txt", "w") as order_file:
        for index, chain in sorted(level.chains.items()):
            for position, name in enumerate(chain.order):
                order_file.write(f"{index} {position} {name}\n")
    write_package(out / "scan_chains_pkg.sv", arguments.level, lengths, inversions)

    print("\n".join(report))
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
