#!/usr/bin/env python3
"""Compare two GDS files of a block layer by layer."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: compare_layers.py BEFORE.gds AFTER.gds TOP")
    before_path, after_path, top = sys.argv[1:]
    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)

    # Layers of either file, by layer and datatype
    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    print(f"layers: {before_path} against {after_path}, cell {top}")
    changed = 0
    for (layer, datatype), (first, second) in sorted(layers.items()):
        store = db.DeepShapeStore()
        store.threads = 4
        shapes = []
        for layout, index in ((before, first), (after, second)):
            cell = layout.cell(top)
            if cell is None:
                raise SystemExit(f"layers: no cell {top}")
            if index is None:
                shapes.append(db.Region())
            else:
                shapes.append(db.Region(cell.begin_shapes_rec(index), store))
        difference = shapes[0] ^ shapes[1]
        area = difference.area() / (1000.0 * 1000.0)
        count = difference.count()
        state = "differs" if count else "same"
        if count:
            changed += 1
        print(f"layer {layer}/{datatype}: {state}, {count} polygons, {area:.3f} um2 in the difference")
    print(f"layers: {changed} of {len(layers)} layers differ")


if __name__ == "__main__":
    main()
