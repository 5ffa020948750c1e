#!/usr/bin/env python3
"""Metal1 pin shapes on the 5 nm grid, outside the kit's SRAMs"""

import argparse
import sys

import klayout.db as db

METAL1_PIN = (8, 2)
GRID_NM = 5
KIT_MACROS = "RM_IHPSG13_*"


def off_grid(box):
    return any(value % GRID_NM for value in (box.left, box.bottom, box.right, box.top))


def count_shapes(layout, top, layer, kit_macros_only):
    iterator = top.begin_shapes_rec(layer)
    if kit_macros_only:
        iterator.unselect_all_cells()
        iterator.select_cells(KIT_MACROS)
    else:
        iterator.unselect_cells(KIT_MACROS)
    total = 0
    misses = []
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            total += 1
            box = shape.bbox().transformed(iterator.trans())
            if off_grid(box):
                misses.append(box)
        iterator.next()
    return total, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--add-bad-shape", action="store_true",
                        help="add one off-grid shape to the top cell first, to see the check fail")
    args = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"offgrid: no cell {args.top} in {args.gds}")
    if layout.dbu != 0.001:
        sys.exit(f"offgrid: database unit {layout.dbu} um, expected 0.001")
    layer = layout.find_layer(*METAL1_PIN)
    if layer is None:
        sys.exit("offgrid: no Metal1 pin layer (8/2) in the layout")

    # Plant a bad shape for the self-test
    if args.add_bad_shape:
        top.shapes(layer).insert(db.Box(1001, 1001, 1203, 1203))
        print("offgrid: added one Metal1 pin shape at (1.001, 1.001) um in the top cell")

    # Count the shapes outside and inside the kit's macros
    print(f"offgrid: reading Metal1 pin shapes of {args.top} in {args.gds}")
    total, misses = count_shapes(layout, top, layer, kit_macros_only=False)
    kit_total, kit_misses = count_shapes(layout, top, layer, kit_macros_only=True)
    print(f"offgrid: outside the kit's SRAMs {total} shapes, {len(misses)} off the {GRID_NM} nm grid")
    print(f"offgrid: inside the kit's SRAMs {kit_total} shapes, {len(kit_misses)} off the grid (not judged)")
    for box in misses[:10]:
        print(f"offgrid: off-grid shape at {box.left / 1000:.3f}, {box.bottom / 1000:.3f} um")
    if total == 0:
        sys.exit("offgrid: FAIL, no Metal1 pin shape found outside the kit's SRAMs")
    if misses:
        sys.exit(f"offgrid: FAIL, {len(misses)} Metal1 pin shapes off the grid outside the kit's SRAMs")
    print("offgrid: PASS")


if __name__ == "__main__":
    main()
