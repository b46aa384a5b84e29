#!/usr/bin/env python3
# ============================================================================
# zero_revision.py
# Moves every revision bit net to its low tie
# ============================================================================
"""Usage: zero_revision.py NETLIST OUT

Writes a copy of the top's flat netlist in which the low tie of each
REVISION bit drives the bit's net, as a metal-only change would leave it.
It fails unless it finds exactly 24 bit nets and 48 ties."""

import re
import sys

BITS = 24
REVISION_PATH = "u_registers/u_revision/"
TIE_PINS = {"sg13g2_tiehi": ("high", "L_HI"), "sg13g2_tielo": ("low", "L_LO")}
DECLARATIONS = ("module", "endmodule", "input", "output", "inout", "wire")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\S")
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")


def fail(message):
    sys.exit("zero_revision: " + message)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def connections(text):
    """Pin to list of net names, read from '.PIN(net)' and '.PIN({a, b})'."""
    pins = {}
    for match in CONNECTION.finditer(text):
        depth = 1
        position = match.end()
        while depth:
            if position >= len(text):
                fail("unbalanced connection of pin " + match.group(1))
            character = text[position]
            if character == "\\":
                while position < len(text) and not text[position].isspace():
                    position += 1
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            position += 1
        body = text[match.end():position - 1]
        pins[match.group(1)] = [plain(token) for token in TOKEN.findall(body) if token not in "{},"]
    return pins


def read_revision(netlist):
    """Tie pairs, bit nets and value of REVISION in a netlist."""
    # Statements end at ';', which no name of this netlist holds. Each net
    # counts the instance pins that it reaches.
    ties = {}
    pin_count = {}
    start = 0
    for end in (match.start() for match in re.finditer(";", netlist)):
        statement = netlist[start:end]
        span = (start, end)
        start = end + 1
        body = re.sub(r"/\*.*?\*/", "", statement, flags=re.S).strip()
        if not body or body.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(body)
        if not match:
            continue
        cell, name = match.group(1), plain(match.group(2))
        pins = connections(match.group(3))
        for nets in pins.values():
            for net in nets:
                pin_count[net] = pin_count.get(net, 0) + 1
        if name.startswith(REVISION_PATH) and cell.startswith("sg13g2_tie"):
            if cell not in TIE_PINS:
                fail("unexpected tie cell %s %s" % (cell, name))
            kind, pin = TIE_PINS[cell]
            found = re.fullmatch(re.escape(REVISION_PATH) + r"g_bit\[(\d+)\]\.u_" + kind, name)
            if not found:
                fail("tie %s %s is not a bit's u_%s" % (cell, name, kind))
            nets = pins.get(pin) or []
            if len(nets) > 1 or set(pins) - {pin}:
                fail("tie %s has connections other than %s" % (name, pin))
            ties[(int(found.group(1)), kind)] = {"name": name, "pin": pin, "net": nets[0] if nets else None,
                                                "span": span, "text": statement}

    header = re.search(r"module\s+\w+\s*\((.*?)\);", netlist, re.S)
    ports = {plain(token) for token in TOKEN.findall(header.group(1)) if token not in "{},"}

    # Of each pair exactly one tie drives a net that other pins read: the bit
    # net. The other tie's output is open.
    if len(ties) != 2 * BITS or {bit for bit, _ in ties} != set(range(BITS)):
        fail("found %d revision ties, expected %d (two for each of bits 0 to %d)" % (len(ties), 2 * BITS, BITS - 1))

    def readers(net):
        if net is None:
            return 0
        return pin_count.get(net, 0) - 1 + (1 if net in ports else 0)

    value = 0
    bit_nets = {}
    for bit in range(BITS):
        high, low = ties[(bit, "high")], ties[(bit, "low")]
        driving = [tie for tie in (high, low) if readers(tie["net"]) > 0]
        if len(driving) != 1:
            fail("bit %d: %d of its ties drive a net that is read, expected 1" % (bit, len(driving)))
        if driving[0] is high:
            value |= 1 << bit
        bit_nets[bit] = driving[0]["net"]
    if len(set(bit_nets.values())) != BITS:
        fail("found %d distinct bit nets, expected %d" % (len(set(bit_nets.values())), BITS))
    return ties, bit_nets, value


def escaped(net):
    return "\\" + net + " " if not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else net


def reconnect(tie, net):
    old = re.search(r"\." + tie["pin"] + r"\s*\((.*?)\)\s*\)\s*$", tie["text"], re.S)
    if not old:
        fail("cannot read the connection of " + tie["name"])
    new_net = "" if net is None else escaped(net)
    return tie["text"][:old.start(1)] + new_net + tie["text"][old.end(1):]


if len(sys.argv) != 3:
    sys.exit(__doc__)
source, target = sys.argv[1], sys.argv[2]
netlist = open(source).read()
ties, bit_nets, value = read_revision(netlist)

# ----------------------------------------------------------------------------
# Move to the low ties
# ----------------------------------------------------------------------------
# A bit on its high tie swaps outputs with its low tie, so the low tie
# drives the bit net and the high tie takes the open net.
edits = []
moved = []
for bit in range(BITS):
    high, low = ties[(bit, "high")], ties[(bit, "low")]
    if bit_nets[bit] == high["net"]:
        edits.append((low["span"], reconnect(low, high["net"])))
        edits.append((high["span"], reconnect(high, low["net"])))
        moved.append(bit)

copy = netlist
for (begin, finish), text in sorted(edits, reverse=True):
    copy = copy[:begin] + text + copy[finish:]

# the copy is read again, as the proof will read it
if read_revision(copy)[2] != 0:
    fail("the copy does not read 0")
open(target, "w").write(copy)

print("revision ties          %d (%d sg13g2_tiehi, %d sg13g2_tielo)" % (len(ties), BITS, BITS))
print("revision bit nets      %d" % len(bit_nets))
print("value of the netlist   0x%06X" % value)
print("bits moved to low tie  %d (%s)" % (len(moved), ", ".join(str(bit) for bit in moved) or "none"))
print("value of the copy      0x000000")
