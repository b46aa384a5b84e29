#!/usr/bin/env python3
# ============================================================================
# check_gates.py
# Clock gates proven against the ungated netlist
# ============================================================================
"""The registers of a changed group load in fewer cycles than before, so a
paired proof finds them different. Their gates are removed in a copy of the
netlist, which must then be proven equivalent, and each group is built back
alone, which must differ at the registers behind its gates and nowhere else.

Nothing reads the values that a group no longer takes, and the checker
confirms a difference only at a port while a gate has no partner. Both
copies therefore gain a port for the output of every listed register, and a
run that ends without an answer fails.

A register that the gates brought in (--new REGISTER=SOURCE) would have no
partner and leave every point behind it open. The golden copy gains the same
cell loading its SOURCE in every cycle, as the RTL says, and both copies
gain a port that reads it."""

import argparse
import os
import re
import subprocess
import sys
import time

GATE_CELL = "sg13g2_slgcp_1"
GATE_PINS = ("GATE", "GCLK")
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATIONS = ("module", "endmodule", "input", "output", "inout", "wire", "assign")


def fail(message):
    sys.exit("check_gates: " + message)


def plain(name):
    return name.strip()[1:] if name.strip().startswith("\\") else name.strip()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(text):
    """Instances of a flat netlist: name to cell, pins (net and the span of
    its text) and the span of the whole statement."""
    instances = {}
    start = 0
    for end in (match.start() for match in re.finditer(";", text)):
        statement = text[start:end]
        offset = start
        start = end + 1
        body = re.sub(r"/\*.*?\*/", "", statement, flags=re.S).strip()
        if not body or body.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        pins = {}
        for connection in CONNECTION.finditer(match.group(3)):
            span = (offset + match.start(3) + connection.start(2), offset + match.start(3) + connection.end(2))
            pins[connection.group(1)] = (connection.group(2).strip(), span)
        instances[plain(match.group(2))] = (match.group(1), pins, (offset, end + 1))
    return instances


def pattern_expression(pattern):
    """Only '*' is a wildcard, so brackets in register names stay literal."""
    return re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern)) + r"$")


def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("no list of changed groups (%s)" % error)
    patterns = [line.strip() for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not patterns:
        fail("%s names no group" % path)
    for pattern in patterns:
        if len(pattern.split()) != 1:
            fail("line '%s' of %s is not one register pattern" % (pattern, path))
    if len(set(patterns)) != len(patterns):
        fail("%s names a group twice" % path)
    return patterns


def group_gates(instances, patterns):
    """For each pattern its registers and the gates that clock them."""
    drivers = {}
    readers = {}
    for name, (cell, pins, _) in instances.items():
        if cell == GATE_CELL:
            if set(GATE_PINS) - set(pins):
                fail("gate %s lacks a pin of %s" % (name, ", ".join(GATE_PINS)))
            drivers[pins["GCLK"][0]] = name
        for pin, (net, _) in pins.items():
            if not (cell == GATE_CELL and pin == "GCLK"):
                readers.setdefault(net, []).append((name, pin))

    registers = {name for name, (cell, pins, _) in instances.items() if "$" in name and "CLK" in pins and cell != GATE_CELL}
    groups = {}
    for pattern in patterns:
        expression = pattern_expression(pattern)
        matched = sorted(name for name in registers if expression.match(name.split("$")[0]))
        if not matched:
            fail("group %s matches no register of the netlist" % pattern)
        gates = set()
        for register in matched:
            clock = instances[register][1]["CLK"][0]
            if clock not in drivers:
                fail("register %s of group %s has no clock gate (its clock is %s)" % (register, pattern, clock))
            gates.add(drivers[clock])
        groups[pattern] = {"registers": matched, "gates": sorted(gates)}

    # A gate held open must clock listed registers alone, or it would hide a
    # changed condition on a register that the list does not name.
    listed = {register for group in groups.values() for register in group["registers"]}
    for pattern, group in groups.items():
        group["clocked"] = set()
        for gate in group["gates"]:
            clock = instances[gate][1]["GCLK"][0]
            outside = sorted("%s/%s" % reader for reader in readers.get(clock, [])
                             if reader[0] not in listed or reader[1] != "CLK")
            if outside:
                fail("gate %s of group %s also clocks %s, which the list does not name" % (gate, pattern, outside[0]))
            group["clocked"].update(name for name, _ in readers[clock])
    return groups


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def written(net):
    """A net as read from the netlist, with the space that ends an escaped name."""
    return net + " " if net.startswith("\\") else net


def add_probes(text, top, probes):
    """Output ports gates_probe_N that read the nets PROBES."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\(", text)
    if not header:
        fail("module %s not found" % top)
    ports = ["gates_probe_%d" % index for index in range(len(probes))]
    declarations = "".join("\n  output %s;" % port for port in ports)
    assigns = "".join("  assign %s = %s;\n" % (port, written(net)) for port, net in zip(ports, probes))
    end = text.index(";", header.end()) + 1
    text = text[:header.end()] + "".join(port + ", " for port in ports) + text[header.end():end] \
        + declarations + text[end:]
    last = text.rindex("endmodule")
    return text[:last] + assigns + text[last:]


def observed_nets(instances, golden, registers):
    """The output nets of REGISTERS in the netlist and in the golden."""
    nets = []
    for register in registers:
        base = register.split("$")[0]
        found = [name for name in golden if "$" in name and name.split("$")[0] == base]
        if len(found) != 1:
            fail("listed register %s matches %d cells of the golden" % (base, len(found)))
        ours = instances[register][1].get("Q", ("", None))[0]
        theirs = golden[found[0]][1].get("Q", ("", None))[0]
        if not ours or not theirs:
            fail("listed register %s has no Q net in both netlists" % base)
        nets.append((ours, theirs))
    return nets


def golden_copy(text, golden, instances, top, new_registers, observed, path):
    """The golden netlist with each added register copied in and read by a
    port, followed by ports on the nets OBSERVED. The cell is the netlist's,
    its data pin takes the output of the golden's SOURCE and its other pins
    SOURCE's nets."""
    cells = []
    probes = []
    for register, source in new_registers:
        found = [name for name in instances if name.split("$")[0] == register and "$" in name]
        if len(found) != 1:
            fail("added register %s matches %d cells of the netlist" % (register, len(found)))
        if any(name.split("$")[0] == register for name in golden):
            fail("added register %s is already in the golden" % register)
        sources = [name for name in golden if name.split("$")[0] == source and "$" in name]
        if len(sources) != 1:
            fail("source %s of %s matches %d cells of the golden" % (source, register, len(sources)))
        cell, pins, _ = instances[found[0]]
        source_cell, source_pins, _ = golden[sources[0]]
        if cell != source_cell or set(pins) != set(source_pins) or not {"D", "Q"} <= set(pins):
            fail("added register %s (%s) and its source %s (%s) differ in cell or pins"
                 % (register, cell, source, source_cell))
        output = "gates_new_%d" % len(cells)
        connections = []
        for pin in sorted(pins):
            net = {"D": source_pins["Q"][0], "Q": output}.get(pin, source_pins[pin][0])
            connections.append("    .%s(%s)" % (pin, written(net)))
        cells.append("  wire %s;\n  %s %s (\n%s\n  );\n"
                     % (output, cell, escaped(found[0]), ",\n".join(connections)))
        probes.append(output)
    last = text.rindex("endmodule")
    text = text[:last] + "".join(cells) + text[last:]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    open(path, "w").write(add_probes(text, top, probes + observed))


def open_copy(text, instances, groups, gates, path, top, probes):
    """A copy of the netlist in which the registers of each gate take the
    gate's own clock and the gate is removed.

    A gate whose enable is tied to 1 would serve as well, but the proof's
    pulse guard refuses a gate with a constant enable."""
    edits = []
    for gate in gates:
        cell, pins, span = instances[gate]
        clock = written(pins["CLK"][0])
        edits.append((span, ""))
        for register in {name for group in groups.values() if gate in group["gates"] for name in group["clocked"]}:
            register_pins = instances[register][1]
            if register_pins["CLK"][0] == pins["GCLK"][0]:
                edits.append((register_pins["CLK"][1], clock))
    for (begin, end), replacement in sorted(set(edits), reverse=True):
        text = text[:begin] + replacement + text[end:]
    text = add_probes(text, top, probes)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    open(path, "w").write(text)


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
def prove(arguments, netlist, work):
    environment = dict(os.environ,
                       GOLDEN_NETLIST=os.path.abspath(os.path.join(arguments.work, "golden", "netlist.v")),
                       GOLDEN_BOXES=os.path.join(arguments.golden, "reference.v.boxes"),
                       GATES_AS_ENABLES="1",
                       EQUIV_REPORTED="100000",
                       EQUIV_WORK=os.path.abspath(work))
    command = ["tools/equiv.sh", arguments.level, arguments.synth, netlist, arguments.kit] + arguments.clock
    started = time.time()
    with open(work + ".log", "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    seconds = time.time() - started
    points = []
    header = None
    try:
        lines = open(os.path.join(work, "points.txt")).read().splitlines()
    except OSError:
        lines = []
    if lines:
        header = lines[0]
        for line in lines[1:]:
            fields = line.split()
            if len(fields) != 3 or fields[0] != "differs":
                fail("unparsed line '%s' in %s/points.txt" % (line, work))
            points.append(fields[1])
    return status, header, points, seconds


def summary(header):
    """Fields of a points.txt header: verdict, exit, found, listed,
    undecided and unpaired."""
    words = header.split() if header else []
    return dict(zip(words[::2], words[1::2]))


def main():
    parser = argparse.ArgumentParser()
    for option in ("level", "netlist", "synth", "golden", "changed", "work", "kit"):
        parser.add_argument("--" + option, required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--new", action="append", default=[], metavar="REGISTER=SOURCE")
    arguments = parser.parse_args()
    new_registers = []
    for pair in arguments.new:
        register, _, source = pair.partition("=")
        if not register or not source:
            fail("added register %s is not REGISTER=SOURCE" % pair)
        new_registers.append((register, source))

    text = open(arguments.netlist).read()
    instances = read_netlist(text)
    patterns = read_list(arguments.changed)
    groups = group_gates(instances, patterns)
    listed_gates = sorted({gate for group in groups.values() for gate in group["gates"]})
    all_gates = sorted(name for name, (cell, _, _) in instances.items() if cell == GATE_CELL)
    os.makedirs(arguments.work, exist_ok=True)

    # Ports on the listed registers
    golden_path = os.path.join(arguments.golden, "netlist.v")
    try:
        golden_text = open(golden_path).read()
    except OSError as error:
        fail("no golden netlist (%s)" % error)
    golden = read_netlist(golden_text)
    listed = sorted({register for group in groups.values() for register in group["registers"]})
    observed = observed_nets(instances, golden, listed)
    golden_copy(golden_text, golden, instances, arguments.level, new_registers, [net for _, net in observed],
                os.path.join(arguments.work, "golden", "netlist.v"))
    probes = []
    for register, _ in new_registers:
        probes += [pins["Q"][0] for name, (_, pins, _) in instances.items() if name.split("$")[0] == register and "$" in name]
    probes += [net for net, _ in observed]

    print("level %s, %d clock gates, %d held open for %d changed groups"
          % (arguments.level, len(all_gates), len(listed_gates), len(groups)))
    for register, source in new_registers:
        print("added register %s, in the golden loading %s" % (register, source))
    print("%d listed registers read by ports of both copies" % len(observed))
    print()
    print("%-6s %-40s %9s %5s  %-15s %6s %9s" % ("run", "group as built", "registers", "gates", "verdict", "points", "seconds"))
    failures = []

    # Every changed group held open
    path = os.path.join(arguments.work, "open", "netlist.v")
    open_copy(text, instances, groups, listed_gates, path, arguments.level, probes)
    status, header, points, seconds = prove(arguments, path, os.path.join(arguments.work, "open", "equiv"))
    verdict = {0: "equivalent", 1: "differs", 2: "no answer"}.get(status, "exit %d" % status)
    print("%-6s %-40s %9s %5s  %-15s %6s %9.1f" % ("open", "none", "-", "-", verdict, len(points), seconds))
    if status != 0:
        failures.append("with every listed group held open the proof gave %s, not equivalent" % verdict)
        for point in points:
            failures.append("  differs %s" % point)

    # One group as built at a time
    for index, pattern in enumerate(patterns):
        group = groups[pattern]
        name = "g%02d" % index
        path = os.path.join(arguments.work, name, "netlist.v")
        open_copy(text, instances, groups, sorted(set(listed_gates) - set(group["gates"])), path, arguments.level, probes)
        status, header, points, seconds = prove(arguments, path, os.path.join(arguments.work, name, "equiv"))
        verdict = {0: "equivalent", 1: "differs", 2: "no answer"}.get(status, "exit %d" % status)
        if status == 2 and summary(header).get("unpaired") == "only":
            verdict = "differs, no port"
        print("%-6s %-40s %9d %5d  %-15s %6d %9.1f"
              % (name, pattern, len(group["registers"]), len(group["gates"]), verdict, len(points), seconds))
        fields = summary(header)
        if status == 0:
            failures.append("group %s shows no difference, so the list is stale" % pattern)
            continue
        if status == 2:
            failures.append("group %s: the proof ended without an answer (%s)" % (pattern, verdict))
            continue
        if status != 1:
            failures.append("group %s: the proof gave %s" % (pattern, verdict))
            continue
        if fields.get("found") in (None, "none", "0") or fields.get("found") != fields.get("listed") \
           or fields.get("undecided") != "0":
            failures.append("group %s: the diagnosis found %s points, listed %s and left %s undecided"
                            % (pattern, fields.get("found"), fields.get("listed"), fields.get("undecided")))
            continue
        clocked = {register.split("$")[0] for register in group["clocked"]}
        outside = [point for point in points if point not in clocked]
        inside = [point for point in points if pattern_expression(pattern).match(point)]
        if outside:
            failures.append("group %s: %d points differ outside its gates' registers, first %s"
                            % (pattern, len(outside), outside[0]))
        if not inside:
            failures.append("group %s: no register of the group differs" % pattern)

    print()
    if failures:
        for failure in failures:
            print("FAIL: " + failure)
        sys.exit(1)
    print("PASS: %s differs from the ungated netlist only at the %d listed groups" % (arguments.level, len(groups)))


if __name__ == "__main__":
    main()
