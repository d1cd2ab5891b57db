#!/usr/bin/env python3
# usage: gds_layer_changes.py BEFORE.gds AFTER.gds
# Lists each GDS layer whose shapes differ between two layouts of the same top cell, with the area of the
# difference, so that a release names the masks that an ECO changed.
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL layer changes: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: gds_layer_changes.py BEFORE.gds AFTER.gds")
    layouts = []
    for path in sys.argv[1:]:
        layout = kdb.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    before, after = layouts
    if before.top_cells()[0].name != after.top_cells()[0].name:
        fail("the two layouts have different top cells")
    numbers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = 0
    for layer, datatype in numbers:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            store = kdb.DeepShapeStore()
            region = kdb.Region() if index is None else kdb.Region(layout.top_cells()[0].begin_shapes_rec(index), store)
            regions.append((region, store))
        difference = regions[0][0] ^ regions[1][0]
        area = difference.area() * before.dbu * before.dbu
        if not difference.is_empty():
            changed += 1
            print(f"{layer}/{datatype}: changed, {area:.4f} um2 of difference")
        else:
            print(f"{layer}/{datatype}: same")
    print(f"layers changed: {changed} of {len(numbers)}")


if __name__ == "__main__":
    main()
