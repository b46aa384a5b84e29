#!/usr/bin/env python3
# ============================================================================
# xor_base_layers.py
# XOR of an edited GDS against its base layers
# ============================================================================

import argparse
import os
import re
import sys
import time
import tomllib
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The kit's routing stack from the bottom. A metal-only change may alter the
# signal layers of this stack up to the level's top routing layer, less the
# layers that its [frozen] table keeps, in these purposes alone.
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
PURPOSES = ["drawing", "pin", "text"]
MAX_THREADS = 4


def fail(message):
    print(f"xor_base_layers: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
def read_config(path, root, seen=None):
    seen = seen if seen is not None else set()
    full = os.path.realpath(os.path.join(root, path))
    if full in seen:
        fail(f"{path} includes itself")
    seen.add(full)
    try:
        with open(full, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the configuration {path}: {error}")
    includes = table.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    tables = [table]
    for include in includes:
        tables += read_config(include, root, seen)
    return tables


def allowed_layers(config, root):
    tables = read_config(config, root)
    frozen = [table["frozen"] for table in tables if "frozen" in table]
    top = [table["routing"]["top_layer"] for table in tables
           if "top_layer" in table.get("routing", {})]
    if len(frozen) != 1:
        fail(f"{config} gives {len(frozen)} [frozen] tables, not one")
    if len(top) != 1 or top[0] not in STACK:
        fail(f"{config} gives no single routing top layer of the stack ({top})")
    kept = frozen[0].get("layers", [])
    unknown = [layer for layer in kept if layer not in STACK]
    if unknown:
        fail(f"{config} freezes layers outside the routing stack: {', '.join(unknown)}")
    return [layer for layer in STACK[:STACK.index(top[0]) + 1] if layer not in kept]


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
def read_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer names in {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        fail(f"no layer names in {path}")
    return names


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_layout(path, role):
    if not os.path.isfile(path):
        fail(f"no {role} GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read the {role} GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the {role} GDS {path} has {len(tops)} top cells, not one")
    return layout, tops[0]


# Flat shape count of each layer: every cell's shapes times the number of
# times that the top cell places it, arrays included.
def flat_counts(layout, top):
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placed.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            array = instance.cell_inst
            size = max(array.na, 1) * max(array.nb, 1) if array.is_regular_array() else 1
            placed[instance.cell_index] = placed.get(instance.cell_index, 0) + count * size
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(layout.cell(index).shapes(layer).size() * count for index, count in placed.items())
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def layer_index(layout, key):
    return layout.find_layer(db.LayerInfo(*key))


# Texts are compared cell by cell, by cell name, since a flat list of the
# TEXT layer of a top holds millions of labels. Where a placement moved,
# the XOR of the cell's other layers shows it.
def cell_texts(layout, key):
    layer = layer_index(layout, key)
    texts = {}
    if layer is None:
        return texts
    for cell in layout.each_cell():
        found = sorted((shape.text_string, str(shape.text_trans))
                       for shape in cell.shapes(layer).each(db.Shapes.STexts))
        if found:
            texts[cell.name] = found
    return texts


def text_differences(base, edited, key):
    base_texts = cell_texts(base, key)
    edited_texts = cell_texts(edited, key)
    return len([name for name in set(base_texts) | set(edited_texts)
                if base_texts.get(name) != edited_texts.get(name)])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="XOR of the base layers of an edited GDS against its base")
    parser.add_argument("--base", required=True)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration of this level")
    parser.add_argument("--root", default=".", help="folder that the configuration's paths start from")
    parser.add_argument("--names", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--tile", type=float, default=400.0, help="tile side in um")
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= MAX_THREADS:
        fail(f"threads must be 1 to {MAX_THREADS}")
    start = time.time()

    names = read_names(arguments.names)
    stack = allowed_layers(arguments.config, arguments.root)
    name_keys = {name: key for key, name in names.items()}
    allowed = set()
    for layer in stack:
        for purpose in PURPOSES:
            key = name_keys.get(f"{layer}.{purpose}")
            if key is not None:
                allowed.add(key)
    for layer in stack:
        if f"{layer}.drawing" not in name_keys:
            fail(f"the layer names give no {layer}.drawing")

    base, base_top = read_layout(arguments.base, "base")
    edited, edited_top = read_layout(arguments.edited, "edited")
    if base_top.name != edited_top.name:
        fail(f"top cells differ: {base_top.name} in the base, {edited_top.name} edited")
    if abs(base.dbu - edited.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} and {edited.dbu}")
    print(f"xor_base_layers: {base_top.name}, base {arguments.base}, edited {arguments.edited}")
    print(f"xor_base_layers: changes allowed on {', '.join(stack)} ({', '.join(PURPOSES)}), "
          f"from {arguments.config}")

    base_counts = flat_counts(base, base_top)
    edited_counts = flat_counts(edited, edited_top)
    keys = sorted(set(base_counts) | set(edited_counts))
    compared = [key for key in keys if key not in allowed and key in base_counts and key in edited_counts]

    # XOR in tiles
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    processor.dbu = base.dbu
    results = {}
    for number, key in enumerate(compared):
        results[key] = db.Region()
        processor.input(f"a{number}", base, base_top.cell_index(), layer_index(base, key))
        processor.input(f"b{number}", edited, edited_top.cell_index(), layer_index(edited, key))
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    if compared:
        processor.execute("base layer XOR")

    # Report
    failures = []
    print(f"{'layer':<22} {'gds':>7} {'base':>11} {'edited':>11} {'xor':>9}  result")
    for key in keys:
        name = names.get(key, "unnamed")
        counts = (base_counts.get(key, 0), edited_counts.get(key, 0))
        if key in allowed:
            xor, result = "-", "allowed"
        elif key not in base_counts or key not in edited_counts:
            xor = "-"
            result = "FAIL, only in the " + ("edited GDS" if key not in base_counts else "base GDS")
            failures.append(f"{name} {key[0]}/{key[1]} only in one GDS")
        else:
            shapes = results[key].count()
            text_cells = text_differences(base, edited, key)
            xor = str(shapes)
            result = "PASS"
            if shapes or text_cells or counts[0] != counts[1]:
                result = f"FAIL, {shapes} XOR shapes, texts differ in {text_cells} cells"
                failures.append(f"{name} {key[0]}/{key[1]}")
        print(f"{name:<22} {key[0]:>3}/{key[1]:<3} {counts[0]:>11} {counts[1]:>11} {xor:>9}  {result}")

    seconds = time.time() - start
    base_count = len(keys) - len([key for key in keys if key in allowed])
    if not compared and not failures:
        fail("no base layer to compare")
    if failures:
        print(f"xor_base_layers: FAIL, {len(failures)} of {base_count} base layers: {', '.join(failures)}, "
              f"{seconds:.1f} s")
        sys.exit(1)
    print(f"xor_base_layers: PASS, {len(compared)} base layers, 0 XOR shapes, "
          f"{len(keys) - len(compared)} allowed layers not compared, {seconds:.1f} s on {arguments.threads} threads")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
