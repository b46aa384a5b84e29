#!/usr/bin/env python3
# ============================================================================
# check_diodes.py
# Antenna diodes of a netlist against the final DEF
# ============================================================================

import argparse
import re
import sys


def plain(name):
    """A name as DEF or Verilog escapes it, without the escapes."""
    return re.sub(r"\\(.)", r"\1", name.strip()).lstrip("\\").strip()


def def_diodes(path, cell):
    """Diode instances of the DEF and the net on each one's pin."""
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    nets_start = text.find("\nNETS ", end)
    nets_end = text.find("\nEND NETS", nets_start)
    if min(start, end, nets_start, nets_end) < 0:
        sys.exit("check_diodes: FAIL, %s has no COMPONENTS or NETS section" % path)

    diodes = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        if master == cell:
            diodes[plain(name)] = None

    # Each net ends at its semicolon; its pins are ( INSTANCE PIN ) pairs.
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);", text[nets_start:nets_end], re.M | re.S):
        for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(2)):
            instance = plain(instance)
            if instance in diodes:
                diodes[instance] = plain(net.group(1))
    return diodes


def netlist_diodes(path, cell):
    """Diode instances of the Verilog netlist and the net on each one's pin."""
    text = open(path).read()
    diodes = {}
    pattern = r"^\s*" + re.escape(cell) + r"\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);"
    for name, pins in re.findall(pattern, text, re.M | re.S):
        connection = re.search(r"\.\w+\s*\(([^()]*)\)", pins)
        diodes[plain(name)] = plain(connection.group(1)) if connection else None
    return diodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", default="sg13g2_antennanp")
    arguments = parser.parse_args()

    try:
        placed = def_diodes(arguments.def_file, arguments.cell)
        written = netlist_diodes(arguments.netlist, arguments.cell)
    except OSError as error:
        sys.exit("check_diodes: FAIL, %s" % error)

    # A DEF without a single diode more likely names another cell than
    # holds a layout that needed none, so it stops the check.
    if not placed:
        sys.exit("check_diodes: FAIL, no %s in %s" % (arguments.cell, arguments.def_file))

    missing = sorted(set(placed) - set(written))
    extra = sorted(set(written) - set(placed))
    moved = sorted(name for name in set(placed) & set(written) if placed[name] != written[name])
    unconnected = sorted(name for name, net in placed.items() if net is None)

    print("%s: %d in the DEF, %d in the netlist" % (arguments.cell, len(placed), len(written)))
    print("missing %d, not in the DEF %d, on another net %d, unconnected in the DEF %d"
          % (len(missing), len(extra), len(moved), len(unconnected)))
    for name in missing[:10]:
        print("  missing     %s on %s" % (name, placed[name]))
    for name in extra[:10]:
        print("  extra       %s on %s" % (name, written[name]))
    for name in moved[:10]:
        print("  other net   %s on %s, in the DEF on %s" % (name, written[name], placed[name]))
    for name in unconnected[:10]:
        print("  unconnected %s" % name)

    if missing or extra or moved or unconnected:
        sys.exit("check_diodes: FAIL, the netlist's diodes differ from the DEF's")
    print("check_diodes: PASS, every diode of the DEF is in the netlist on its net")


if __name__ == "__main__":
    main()
