#!/usr/bin/env python3
# ============================================================================
# cut_diode.py
# Copies of the top's GDS without one pin diode
# ============================================================================
"""usage: cut_diode.py --gds GDS --top CELL --def DEF --partition-def DEF --pin INSTANCE/PIN|all
                    --fault OUT [--margin UM --clean OUT]

Finds the diode on the net of a partition pin in the top's DEF and deletes
its cell instance at that place in a copy of the GDS. Without --clean the
copy is the whole layout. With it, both copies are flat cuts of a window
that holds the net's wires at the top and inside the partition, widened
by the margin. With --pin all every partition pin diode is deleted from a
copy of the whole layout."""

import argparse
import re
import sys

import klayout.db as db

DIODE = "sg13g2_antennanp"
DIODE_SIZE = (1.44, 3.78)
UNIT = 0.001

# DEF orientation as a KLayout transformation of a cell of width w and
# height h, placed at its lower left corner
ORIENTATIONS = {
    "N":  lambda w, h: (db.DTrans.R0, 0, 0),
    "S":  lambda w, h: (db.DTrans.R180, w, h),
    "FN": lambda w, h: (db.DTrans.M90, w, 0),
    "FS": lambda w, h: (db.DTrans.M0, 0, h),
    "E":  lambda w, h: (db.DTrans.R270, 0, w),
    "W":  lambda w, h: (db.DTrans.R90, h, 0),
}


def placement(def_text, units, name):
    match = re.search(rf"^\s+- {re.escape(name)} (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                      def_text, re.M)
    if not match:
        sys.exit(f"cut_diode: no placed component {name}")
    master, x, y, orient = match.groups()
    return master, int(x) / units, int(y) / units, orient


def net_entry(def_text, pattern):
    """The net whose name or connections match PATTERN, and its entry."""
    nets = def_text[def_text.index("\nNETS "):]
    match = re.search(rf"^\s+- ({pattern}.*?);\s*$", nets, re.M | re.S)
    if not match:
        sys.exit(f"cut_diode: no net matches {pattern}")
    return match.group(1).split()[0], match.group(1)


def route_box(entry, units):
    """Bounding box of the routed points of one DEF net entry."""
    xs, ys = [], []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            if x == "*" and last is None:
                continue
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            xs.append(x / units)
            ys.append(y / units)
    if not xs:
        sys.exit("cut_diode: the net has no routes")
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    return text, units


def read_layout(options):
    """The GDS, its top cell and the diode's cell, in an editable layout."""
    layout = db.Layout(True)
    layout.read(options.gds)
    top = layout.cell(options.top)
    master = layout.cell(DIODE)
    if top is None or master is None:
        sys.exit(f"cut_diode: no cell {options.top} or {DIODE} in {options.gds}")
    if abs(layout.dbu - UNIT) > 1e-9:
        sys.exit(f"cut_diode: database unit {layout.dbu}, {UNIT} expected")
    return layout, top, master


def diode_transform(top_text, top_units, diode):
    _, x, y, orient = placement(top_text, top_units, diode)
    rotation, dx, dy = ORIENTATIONS[orient](*DIODE_SIZE)
    return str(db.DCplxTrans(db.DTrans(rotation, db.DVector(x + dx, y + dy))))


def cut_all(options, top_text, top_units):
    """Deletes every partition pin diode from a copy of the whole layout."""
    diodes = re.findall(r"^\s+- (partition_diode_\d+) " + DIODE + r" ", top_text, re.M)
    if not diodes:
        sys.exit("cut_diode: no partition diodes in the DEF")
    layout, top, master = read_layout(options)
    placed = {}
    for inst in top.each_inst():
        if inst.cell_index == master.cell_index():
            placed.setdefault(str(inst.dcplx_trans), []).append(inst)
    for diode in diodes:
        found = placed.get(diode_transform(top_text, top_units, diode), [])
        if len(found) != 1:
            sys.exit(f"cut_diode: {len(found)} instances of {DIODE} for {diode}, one expected")
        found[0].delete()
    layout.write(options.fault)
    print(f"diodes   {len(diodes)} partition pin diodes")
    print(f"copy     {options.fault}, whole layout without them")
    return 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="top_def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--clean")
    parser.add_argument("--fault", required=True)
    options = parser.parse_args()

    top_text, top_units = read_def(options.top_def)
    if options.pin == "all":
        if options.clean is not None:
            sys.exit("cut_diode: --pin all takes no --clean")
        return cut_all(options, top_text, top_units)

    # ------------------------------------------------------------------------
    # Net, diode and partition pin in the top's DEF
    # ------------------------------------------------------------------------
    partition, pin = options.pin.split("/", 1)
    net, entry = net_entry(top_text, rf"\S+ [^;]*?\( {re.escape(partition)} {re.escape(pin)} \)")
    connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    diodes = [inst for inst, _ in connections if inst.startswith("partition_diode_")]
    if len(diodes) != 1:
        sys.exit(f"cut_diode: {net} has {len(diodes)} partition diodes, one expected")
    diode = diodes[0]
    outer_box = route_box(entry, top_units)

    # ------------------------------------------------------------------------
    # Wires of the pin's net inside the partition
    # ------------------------------------------------------------------------
    inner_text, inner_units = read_def(options.partition_def)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", inner_text, re.M).groups()
    width = (int(die[2]) - int(die[0])) / inner_units
    height = (int(die[3]) - int(die[1])) / inner_units
    inner_net, inner_entry = net_entry(inner_text, rf"\S+ [^;]*?\( PIN {re.escape(pin)} \)")
    _, x, y, orient = placement(top_text, top_units, partition)
    rotation, dx, dy = ORIENTATIONS[orient](width, height)
    to_top = db.DTrans(rotation, db.DVector(x + dx, y + dy))
    inner_box = to_top * route_box(inner_entry, inner_units)
    outline = to_top * db.DBox(0, 0, width, height)

    # The window takes the top's part outside the partition and the inner
    # part inside it. Other nets cut at its edge lose their drivers and can
    # pass the bar, so no more of the partition's edge is taken than the net
    # needs.
    margin = options.margin
    window = db.Region(outer_box.enlarged(margin, margin).to_itype(UNIT)) - db.Region(outline.to_itype(UNIT))
    window += db.Region((inner_box.enlarged(margin, margin) & outline).to_itype(UNIT))
    window.merge()

    # ------------------------------------------------------------------------
    # Diode instance in the GDS
    # ------------------------------------------------------------------------
    layout, top, master = read_layout(options)
    _, x, y, orient = placement(top_text, top_units, diode)
    rotation, dx, dy = ORIENTATIONS[orient](*DIODE_SIZE)
    expected = db.DCplxTrans(db.DTrans(rotation, db.DVector(x + dx, y + dy)))
    found = [inst for inst in top.each_inst()
             if inst.cell_index == master.cell_index() and str(inst.dcplx_trans) == str(expected)]
    if len(found) != 1:
        sys.exit(f"cut_diode: {len(found)} instances of {DIODE} at {expected} for {diode}, one expected")

    bounds = window.bbox().to_dtype(UNIT)
    print(f"net      {net}")
    print(f"pin      {partition}/{pin} (inside: {inner_net})")
    print(f"diode    {diode} at ({x:.2f}, {y:.2f}) {orient}")
    print(f"window   {bounds.left:.2f} {bounds.bottom:.2f} {bounds.right:.2f} {bounds.top:.2f}, "
          f"{window.area() * UNIT * UNIT:.0f} um2")

    if options.clean is None:
        found[0].delete()
        layout.write(options.fault)
        print(f"copy     {options.fault}, whole layout without {diode}")
        return 0

    # ------------------------------------------------------------------------
    # Flat copies of the window
    # ------------------------------------------------------------------------
    for path, cut in ((options.clean, False), (options.fault, True)):
        if cut:
            found[0].delete()
        copy = db.Layout()
        copy.dbu = layout.dbu
        flat = copy.create_cell(options.top)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = db.Region(top.begin_shapes_rec_touching(index, window.bbox())) & window
            if not shapes.is_empty():
                flat.shapes(copy.layer(info)).insert(shapes)
        copy.write(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
