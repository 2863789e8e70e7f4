"""Read a handed-off GDS as chip integration does: top cell, size against the LEF, and references.

Usage: $PYTHON_EXE read_views.py LEVEL VIEWS
"""
import re
import sys

import klayout.db as db

# Macros that each level places, with their count
EXPECTED = {
    "tile": {},
    "cluster": {"gup_tile": 12, "fakeram7_2048x39": 9},
}
# The kit gives the bank an abstract only, so its GDS cell is empty and the chip merges the bank's layout.
EMPTY = {"fakeram7_2048x39"}


def fail(text):
    print(f"read_views: FAIL {text}")
    sys.exit(1)


def lef_size(path, design):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"MACRO {design}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        fail(f"{path} has no SIZE for {design}")
    return float(found.group(1)), float(found.group(2))


def layer_boxes(layout, cell):
    boxes = {}
    for index in layout.layer_indexes():
        box = cell.dbbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            boxes[(info.layer, info.datatype)] = box
    return boxes


def child_counts(layout, cell):
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def main(arguments):
    if len(arguments) != 2 or arguments[0] not in EXPECTED:
        fail("usage: read_views.py tile|cluster VIEWS")
    level, views = arguments
    design = {"tile": "gup_tile", "cluster": "gup_cluster"}[level]
    layout = db.Layout()
    layout.read(f"{views}/{design}.gds")

    # Top cell and size
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"{design}.gds has top cells {tops}")
    top = layout.cell(design)
    box = top.dbbox()
    width, height = lef_size(f"{views}/{design}.lef", design)
    print(f"read_views: gds {design}: top cell {design}, {box.width():.3f} x {box.height():.3f} um from "
          f"({box.left:.3f}, {box.bottom:.3f}), LEF {width:.3f} x {height:.3f} um")
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.width() - width) > 1e-6 \
            or abs(box.height() - height) > 1e-6:
        fail(f"{design}.gds and {design}.lef differ in size")

    # References
    counts = child_counts(layout, top)
    macros = {name: counts.get(name, 0) for name in EXPECTED[level]}
    print(f"read_views: gds {design}: {len(counts)} child cells, {sum(counts.values())} placements, "
          f"macros {macros}, {len(layer_boxes(layout, top))} layers")
    if macros != EXPECTED[level]:
        fail(f"{design}.gds places {macros}, expected {EXPECTED[level]}")
    for cell in layout.each_cell():
        if cell.is_empty() and cell.name not in EMPTY:
            fail(f"cell {cell.name} is empty")
        if cell.is_empty():
            print(f"read_views: gds {design}: {cell.name} is an empty cell (the kit's abstract-only bank)")

    # The tile inside the top is the handed-off tile
    if level == "cluster":
        tile = db.Layout()
        tile.read(f"{views}/gup_tile.gds")
        inner, outer = layout.cell("gup_tile"), tile.cell("gup_tile")
        if layer_boxes(layout, inner) != layer_boxes(tile, outer) or child_counts(layout, inner) != child_counts(tile, outer):
            fail("the gup_tile cell in gup_cluster.gds differs from gup_tile.gds")
        print("read_views: gds gup_cluster: its gup_tile cell matches gup_tile.gds in layer extents and placements")
    print(f"read_views: gds {design}: PASS")


if __name__ == "__main__":
    main(sys.argv[1:])
