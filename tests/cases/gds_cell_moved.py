#!/usr/bin/env python3
# usage: gds_cell_moved.py IN.gds OUT.gds
# Writes a copy of a layout with one logic cell moved by a placement site, and with one more active shape.
import sys

import klayout.db as kdb

SITE_UM = 0.054
ACTIVE = (11, 0)

if len(sys.argv) != 3:
    print("usage: gds_cell_moved.py IN.gds OUT.gds", file=sys.stderr)
    sys.exit(2)
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]

# the first standard cell of the top level that is no fill, tap or via
moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if name.endswith("_ASAP7_75t_R") and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
        instance.transform(kdb.DTrans(SITE_UM, 0))
        moved = instance
        break
if moved is None:
    print("gds_cell_moved: no standard cell at the top level", file=sys.stderr)
    sys.exit(1)
box = moved.dbbox()
top.shapes(layout.layer(*ACTIVE)).insert(kdb.DBox(box.left, box.top + 1.0, box.left + 0.5, box.top + 1.1))
layout.write(sys.argv[2])
print(f"moved {moved.cell.name} at ({box.left:.3f}, {box.bottom:.3f}) by {SITE_UM} um; active shape added above it")
