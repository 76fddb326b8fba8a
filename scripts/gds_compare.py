#!/usr/bin/env python3
"""Compare two GDS files on their content, leaving out the header dates."""

import argparse
import sys

import klayout.db as layout_db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (arguments.old, arguments.new):
        try:
            layout = layout_db.Layout()
            layout.read(path)
        except RuntimeError as error:
            print(f"gds compare: FAIL cannot read {path}: {error}")
            return 1
        print(f"gds compare: {path} has {layout.cells()} cells, top {layout.top_cell().name}", flush=True)
        layouts.append(layout)

    # Compare cells, instances, shapes and texts, layer by layer
    differences = []
    difference = layout_db.LayoutDiff()
    difference.on_cell_in_a_only = lambda cell: differences.append(f"cell {cell.name} only in {arguments.old}")
    difference.on_cell_in_b_only = lambda cell: differences.append(f"cell {cell.name} only in {arguments.new}")
    difference.on_begin_cell = lambda a, b: current.__setitem__(0, a.name if a else b.name)
    difference.on_instance_in_a_only = lambda inst, prop: differences.append(f"{current[0]}: an instance only in the first")
    difference.on_instance_in_b_only = lambda inst, prop: differences.append(f"{current[0]}: an instance only in the second")
    difference.on_polygon_in_a_only = lambda shape, prop: differences.append(f"{current[0]}: a polygon only in the first")
    difference.on_polygon_in_b_only = lambda shape, prop: differences.append(f"{current[0]}: a polygon only in the second")
    difference.on_box_in_a_only = lambda shape, prop: differences.append(f"{current[0]}: a box only in the first")
    difference.on_box_in_b_only = lambda shape, prop: differences.append(f"{current[0]}: a box only in the second")
    difference.on_path_in_a_only = lambda shape, prop: differences.append(f"{current[0]}: a path only in the first")
    difference.on_path_in_b_only = lambda shape, prop: differences.append(f"{current[0]}: a path only in the second")
    difference.on_text_in_a_only = lambda shape, prop: differences.append(f"{current[0]}: a text only in the first")
    difference.on_text_in_b_only = lambda shape, prop: differences.append(f"{current[0]}: a text only in the second")
    difference.on_layer_in_a_only = lambda info: differences.append(f"layer {info} only in the first")
    difference.on_layer_in_b_only = lambda info: differences.append(f"layer {info} only in the second")
    current = [""]
    same = difference.compare(layouts[0], layouts[1], layout_db.LayoutDiff.Verbose | layout_db.LayoutDiff.SmartCellMapping)

    # Report the first differences
    for line in differences[:20]:
        print(f"gds compare: {line}")
    if same and not differences:
        print("gds compare: PASS, the same cells, instances, shapes and texts")
        return 0
    print(f"gds compare: FAIL, {len(differences)} differences")
    return 1


if __name__ == "__main__":
    sys.exit(main())
