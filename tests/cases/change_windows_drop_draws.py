#!/usr/bin/env python3
# usage: change_windows_drop_draws.py FINAL.def CHANGE_LIST DRAW_FOLDER...
# Prints the draws that hold no window of the changed object that the fewest draws reach, so that a list of
# them leaves that object outside every window.
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import change_list  # noqa: E402
import check_change_windows as windows  # noqa: E402
import drc_draws  # noqa: E402
from check_spare_cells import plain  # noqa: E402
from eco_drc_windows import place_box, read_def, route_boxes  # noqa: E402

if len(sys.argv) < 4:
    print("usage: change_windows_drop_draws.py FINAL.def CHANGE_LIST DRAW_FOLDER...", file=sys.stderr)
    sys.exit(2)
final_path, list_path, folders = sys.argv[1], sys.argv[2], sys.argv[3:]
cells, edited = change_list.read(list_path)
units, components, nets = read_def(final_path)
components = {plain(name): value for name, value in components.items()}
nets = {plain(name): text for name, text in nets.items()}
_, die_box, _ = drc_draws.read_def(final_path)
die = tuple(value / units for value in die_box)
sizes = windows.sizes(units)

objects = [(name, [place_box(components[name][1], sizes[components[name][0]])]) for name in cells]
objects += [(name, route_boxes(nets[name])) for name in edited if name in nets and route_boxes(nets[name])]
draws = []
for folder in folders:
    draw, fault = drc_draws.read_report(folder, final_path, drc_draws.sha256(final_path))
    if fault:
        print(f"change_windows_drop_draws: {fault}", file=sys.stderr)
        sys.exit(1)
    draw["clips"] = drc_draws.read_clips(draw, die)
    draws.append(draw)
columns, rows = windows.window_grid(draws[0]["windows"], die, [clip for draw in draws for clip in draw["clips"]])


def touches(draw, boxes):
    for _, clip in draw["clips"]:
        column = drc_draws.index_of(clip.center().x, columns)
        row = drc_draws.index_of(clip.center().y, rows)
        window = kdb.DBox(columns[column], rows[row], columns[column + 1], rows[row + 1])
        if any(window.touches(kdb.DBox(x1 / units, y1 / units, x2 / units, y2 / units)) for x1, y1, x2, y2 in boxes):
            return True
    return False


reach = sorted((sum(touches(draw, boxes) for draw in draws), name, boxes) for name, boxes in objects)
count, name, boxes = reach[0]
kept = [draw["folder"] for draw in draws if not touches(draw, boxes)]
if not kept:
    print(f"change_windows_drop_draws: every draw holds a window of {name}", file=sys.stderr)
    sys.exit(1)
print(f"change_windows_drop_draws: {name} lies in windows of {count} of {len(draws)} draws; those are left out",
      file=sys.stderr)
print(" ".join(kept))
