#!/usr/bin/env python3
# ============================================================================
# check_gds_lef.py
# Hand-off GDS against its LEF abstract
# ============================================================================
"""usage: check_gds_lef.py --map LAYERMAP --lef LEF --gds GDS --top CELL [--out REPORT]

Checks the views as chip integration uses them. CELL must be the only top
cell of the GDS and the LEF's FOREIGN name, and its boundary (the map's
DIEAREA layer) must match the LEF's ORIGIN and SIZE within 0.005 um. Every
pin shape of the LEF must be covered by GDS metal of its layer (drawn or
pin purpose, over the whole hierarchy), and carry a top-level label with
the pin's exact name on that layer's label or pin purpose. A power or
ground pin needs its label on one of its shapes only. Labels of the top
cell that name no LEF pin fail.

Prints a FAIL line per failing item and ends with "check_gds_lef: PASS, N
pins, M rectangles" or "check_gds_lef: FAIL, K failed". Exits 0 on PASS, 1
on a failed item, and 2 on a missing file, a LEF layer that the map does
not know, or a line of the map or the LEF that cannot be parsed."""

import argparse
import os
import sys

import klayout.db as db

# Outline tolerance in um
TOLERANCE = 0.005

# Purposes of the map that hold metal, pin shapes and labels
DRAWN = {"NET", "SPNET", "VIA"}
PIN = {"PIN", "LEFPIN"}
LABEL = {"LABEL", "TEXT"}

SUPPLY = {"POWER", "GROUND"}


class InputError(Exception):
    """A file that is missing or cannot be read; the check stops with exit 2."""


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def say(self, line):
        self.lines.append(line)
        print(line)

    def judge(self, ok, item, detail):
        self.failed += not ok
        self.say(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")

    def fail(self, item, detail):
        self.judge(False, item, detail)


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def read_map(path):
    """Returns the routing layers, each with its sets of (layer, datatype) for
    metal, pins and labels, and the boundary (layer, datatype) or None.

    A map line is "NAME PURPOSES LAYER DATATYPE"; a label line is
    "NAME LAYER/PIN LAYER DATATYPE" and the die boundary "DIEAREA ALL L D".
    A routing layer is one with a NET purpose."""
    layers = {}
    boundary = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            name, purposes, pair = fields[0], fields[1].split(","), (int(fields[2]), int(fields[3]))
            if name == "DIEAREA":
                boundary = pair
                continue
            if name == "NAME":
                name, purposes = fields[1].split("/")[0], ["LABEL"]
            entry = layers.setdefault(name, {"drawn": set(), "pin": set(), "label": set(), "routing": False})
            entry["routing"] |= "NET" in purposes
            for purpose in purposes:
                for kind, group in (("drawn", DRAWN), ("pin", PIN), ("label", LABEL)):
                    if purpose in group:
                        entry[kind].add(pair)
    return {name: entry for name, entry in layers.items() if entry["routing"]}, boundary


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Tokens:
    """The words of a LEF file with their line numbers, comments removed."""

    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                self.words += [(word, number) for word in line.split("#", 1)[0].replace(";", " ; ").split()]
        self.at = 0
        self.line = 0

    def next(self):
        if self.at >= len(self.words):
            raise InputError(f"{self.path}: ends inside the MACRO")
        word, self.line = self.words[self.at]
        self.at += 1
        return word

    def statement(self):
        """The words up to the next ";"."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def fail(self, what):
        raise InputError(f"{self.path}:{self.line}: {what}")

    def numbers(self, words, what):
        try:
            return [float(word) for word in words]
        except ValueError:
            self.fail(f"unparsed {what}: {' '.join(words)}")


def read_port(tokens, pin):
    """Adds the shapes of one PORT to the pin, as (layer, polygon in um, LEF
    line, RECT or POLYGON)."""
    layer = None
    while (word := tokens.next()) != "END":
        line = tokens.line
        words = tokens.statement()
        if word == "LAYER" and words:
            layer = words[0]
        elif word == "CLASS":
            continue
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{word} before LAYER in PIN {pin['name']}")
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = tokens.numbers(words, word)
            if word == "RECT" and len(values) == 4:
                polygon = db.DPolygon(db.DBox(*values))
            elif word == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
                polygon = db.DPolygon([db.DPoint(x, y) for x, y in zip(values[::2], values[1::2])])
            else:
                tokens.fail(f"unparsed {word} in PIN {pin['name']}: {' '.join(words)}")
            pin["shapes"].append((layer, polygon, line, word))
        else:
            tokens.fail(f"unparsed {word} in PORT of PIN {pin['name']}")


def read_pin(tokens):
    """Returns the pin's name, its USE and its shapes."""
    pin = {"name": tokens.next(), "use": "SIGNAL", "shapes": []}
    while (word := tokens.next()) != "END":
        if word == "PORT":
            read_port(tokens, pin)
        elif word == "USE":
            words = tokens.statement()
            if len(words) != 1:
                tokens.fail(f"unparsed USE in PIN {pin['name']}: {' '.join(words)}")
            pin["use"] = words[0]
        else:
            tokens.statement()
    if tokens.next() != pin["name"]:
        tokens.fail(f"PIN {pin['name']} closed by another name")
    return pin


def read_lef(path, cell):
    """Returns the MACRO's size, origin, foreign cell name and offset, and pins."""
    tokens = Tokens(path)
    starts = [index for index, (word, _) in enumerate(tokens.words[:-1])
              if word == "MACRO" and tokens.words[index + 1][0] == cell]
    if not starts:
        raise InputError(f"{path} has no MACRO {cell}")
    tokens.at = starts[0] + 2
    macro = {"size": None, "origin": (0.0, 0.0), "foreign name": None, "foreign": (0.0, 0.0), "pins": []}
    while (word := tokens.next()) != "END":
        if word == "PIN":
            macro["pins"].append(read_pin(tokens))
        elif word in ("OBS", "DENSITY"):
            # Blocks of statements up to a bare END; the check does not need them
            while tokens.next() != "END":
                tokens.statement()
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"unparsed SIZE: {' '.join(words)}")
            macro["size"] = tuple(tokens.numbers(words[::2], "SIZE"))
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                tokens.fail(f"unparsed ORIGIN: {' '.join(words)}")
            macro["origin"] = tuple(tokens.numbers(words, "ORIGIN"))
        elif word == "FOREIGN":
            # The GDS cell sits at the foreign offset; a turned GDS cell is not handled
            words = tokens.statement()
            if len(words) not in (1, 3, 4) or words[3:] not in ([], ["N"]):
                tokens.fail(f"unparsed or turned FOREIGN: {' '.join(words)}")
            macro["foreign name"] = words[0]
            if len(words) >= 3:
                macro["foreign"] = tuple(tokens.numbers(words[1:3], "FOREIGN"))
        else:
            tokens.statement()
    if tokens.next() != cell:
        tokens.fail(f"MACRO {cell} closed by another name")
    if macro["size"] is None:
        raise InputError(f"{path}: MACRO {cell} has no SIZE")
    return macro


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def box_text(box):
    return f"({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f})"


def check_outline(report, layout, cell, macro, boundary):
    """Compares the boundary layer's box of the cell with the LEF's outline."""
    (width, height), (ox, oy), (fx, fy) = macro["size"], macro["origin"], macro["foreign"]
    # LEF geometry has the macro's lower left corner at minus ORIGIN; the GDS
    # cell's origin lies at the FOREIGN offset of the macro's coordinates.
    lef = db.DBox(0, 0, width, height).moved(-ox - fx, -oy - fy)
    everything = cell.dbbox()
    if boundary is None:
        shown, found = "all layers (the map has no DIEAREA layer)", everything
    else:
        index = layout.find_layer(*boundary)
        found = db.Region(cell.shapes(index)).bbox().to_dtype(layout.dbu) if index is not None else db.DBox()
        shown = f"boundary {boundary[0]}/{boundary[1]}"
    matches = not found.empty() and all(
        abs(getattr(found, side) - getattr(lef, side)) <= TOLERANCE for side in ("left", "bottom", "right", "top"))
    report.judge(matches, "outline",
                 f"{shown} {box_text(found) if not found.empty() else 'has no top-level shape'}, "
                 f"LEF {box_text(lef)} (SIZE {width:g} BY {height:g}, ORIGIN {ox:g} {oy:g}), "
                 f"all layers {box_text(everything)}")


def top_labels(layout, cell, layers):
    """The top cell's own labels on the label and pin purposes of the routing
    layers, as name -> [(layer, point in dbu)]."""
    labels = {}
    for name, entry in layers.items():
        for pair in entry["label"] | entry["pin"]:
            index = layout.find_layer(*pair)
            if index is None:
                continue
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                labels.setdefault(shape.text_string, []).append((name, shape.text_pos))
    return labels


def uncovered(layout, cell, pairs, polygon):
    """The part of the polygon (dbu) that no metal of the given purposes covers,
    looked up over the hierarchy near the polygon only."""
    metal = db.Region()
    for pair in pairs:
        index = layout.find_layer(*pair)
        if index is not None:
            shapes = cell.begin_shapes_rec_touching(index, polygon.bbox())
            shapes.shape_flags = db.Shapes.SRegions
            metal.insert(shapes)
    return db.Region(polygon) - metal


def check_pins(report, layout, cell, macro, layers, labels):
    """Metal under every pin shape and the pin's label on it; returns the
    number of shapes covered."""
    dbu = layout.dbu
    fx, fy = macro["foreign"]
    covered = 0
    for pin in macro["pins"]:
        name, supply = pin["name"], pin["use"] in SUPPLY
        if not pin["shapes"]:
            report.fail(f"pin {name}", "has no PORT geometry in the LEF")
            continue
        labelled = 0
        for layer, shape, line, kind in pin["shapes"]:
            polygon = shape.moved(-fx, -fy).to_itype(dbu)
            entry = layers[layer]
            gap = uncovered(layout, cell, entry["drawn"] | entry["pin"], polygon)
            where = f"{kind} {box_text(shape.bbox())} on {layer} (LEF line {line})"
            if gap.is_empty():
                covered += 1
            else:
                report.fail(f"pin {name}", f"{where} not covered by metal: {gap.area() * dbu * dbu:.4f} um2 "
                                           f"uncovered in {box_text(gap.bbox().to_dtype(dbu))}")
            on_shape = any(found == layer and polygon.inside(point) for found, point in labels.get(name, []))
            labelled += on_shape
            if not supply and not on_shape:
                elsewhere = ", ".join(f"{found} ({point.x * dbu:.3f} {point.y * dbu:.3f})"
                                      for found, point in labels.get(name, []))
                report.fail(f"pin {name}", f"{where} has no label \"{name}\" on it"
                                           + (f"; labels of that name at {elsewhere}" if elsewhere else ""))
        if supply and not labelled:
            report.fail(f"pin {name}", f"none of its {len(pin['shapes'])} {pin['use'].lower()} shapes "
                                       f"carries a label \"{name}\"")
    return covered


def check(report, options):
    """Runs the whole check into the report and returns the exit status."""
    try:
        layers, boundary = read_map(options.map)
        macro = read_lef(options.lef, options.top)
        unknown = sorted({layer for pin in macro["pins"] for layer, _, _, _ in pin["shapes"]} - set(layers))
        if unknown:
            raise InputError(f"LEF layers that the map has no routing layer for: {', '.join(unknown)}")
        if not os.path.isfile(options.gds):
            raise InputError(f"no GDS file {options.gds}")
        layout = db.Layout()
        layout.read(options.gds)
    except (OSError, RuntimeError, InputError) as error:
        report.fail("inputs", str(error))
        report.say("check_gds_lef: FAIL, 1 failed")
        return 2

    pins = macro["pins"]
    shapes = [shape for pin in pins for shape in pin["shapes"]]
    supplies = [pin["name"] for pin in pins if pin["use"] in SUPPLY]
    pin_layers = sorted({layer for layer, _, _, _ in shapes})
    report.say(f"read map {options.map}: routing layers {', '.join(layers)}; boundary "
               + (f"{boundary[0]}/{boundary[1]}" if boundary else "none"))
    report.say(f"read LEF {options.lef}: MACRO {options.top}, {len(pins)} pins ({len(supplies)} supply: "
               f"{', '.join(supplies) or 'none'}), {sum(kind == 'RECT' for _, _, _, kind in shapes)} rectangles, "
               f"{sum(kind == 'POLYGON' for _, _, _, kind in shapes)} polygons on {', '.join(pin_layers)}")

    tops = [top.name for top in layout.top_cells()]
    report.say(f"read GDS {options.gds}: dbu {layout.dbu}, {layout.cells()} cells, top cells {', '.join(tops)}")
    cell = layout.cell(options.top)
    if cell is None:
        report.fail("top cell", f"no cell {options.top} in the GDS")
        report.say(f"check_gds_lef: FAIL, {report.failed} failed")
        return 1
    others = ", ".join(name for name in tops if name != options.top)
    if options.top not in tops:
        detail = f"{options.top} is not a top cell; top cells {others}"
    else:
        detail = f"{options.top}, other top cells {others}" if others else f"{options.top} is the only one"
    report.judge(tops == [options.top], "top cell", detail)
    # Integration finds the GDS cell by the LEF's FOREIGN name
    if macro["foreign name"] is not None:
        report.judge(macro["foreign name"] == options.top, "foreign", f"LEF FOREIGN {macro['foreign name']}")

    check_outline(report, layout, cell, macro, boundary)

    labels = top_labels(layout, cell, layers)
    covered = check_pins(report, layout, cell, macro, layers, labels)
    report.judge(covered == len(shapes), "pin metal", f"{covered} of {len(shapes)} pin shapes covered")

    names = {pin["name"] for pin in pins}
    for stray in sorted(set(labels) - names):
        report.fail(f"label {stray}", "names no LEF pin, at " + ", ".join(
            f"{layer} ({point.x * layout.dbu:.3f} {point.y * layout.dbu:.3f})" for layer, point in labels[stray]))
    report.judge(len(names) == len(labels) == len(pins), "counts",
                 f"{len(pins)} LEF pins ({len(names)} distinct names), "
                 f"{len(labels)} distinct labels in the top cell")

    if report.failed:
        report.say(f"check_gds_lef: FAIL, {report.failed} failed")
        return 1
    report.say(f"check_gds_lef: PASS, {len(pins)} pins, {len(shapes)} rectangles")
    return 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out")
    options = parser.parse_args()

    report = Report()
    status = check(report, options)
    if options.out:
        with open(options.out, "w") as stream:
            stream.write("\n".join(report.lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
