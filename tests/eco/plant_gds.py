#!/usr/bin/env python3
# ============================================================================
# plant_gds.py
# Small GDS and planted layer faults for the XOR test
# ============================================================================
# usage: plant_gds.py small LIBRARY OUT
#        plant_gds.py box IN OUT LAYER DATATYPE
#        plant_gds.py drop IN OUT LAYER DATATYPE

import sys

import klayout.db as db

CELLS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_dfrbp_1", "sg13g2_buf_4"]


def small(library, out):
    layout = db.Layout()
    layout.read(library)
    top = layout.create_cell("xor_probe")
    x = 0
    for name in CELLS:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"plant_gds: no cell {name} in {library}")
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
        x += cell.bbox().width() + 480
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index != top.cell_index() and layout.cell(index).is_top():
            layout.delete_cell(index)
    layout.write(out)


def changed(source, out, layer, datatype, mode):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    index = layout.find_layer(db.LayerInfo(layer, datatype))
    if mode == "box":
        if index is None:
            index = layout.layer(db.LayerInfo(layer, datatype))
        box = top.bbox()
        center = box.center()
        top.shapes(index).insert(db.Box(center.x - 200, center.y - 200, center.x + 200, center.y + 200))
    else:
        if index is None:
            sys.exit(f"plant_gds: no layer {layer}/{datatype} in {source}")
        layout.delete_layer(index)
    layout.write(out)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "small":
        small(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] in ("box", "drop"):
        changed(sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5]), sys.argv[1])
    else:
        sys.exit(__doc__ or "usage: plant_gds.py small LIBRARY OUT | box|drop IN OUT LAYER DATATYPE")
