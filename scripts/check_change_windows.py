#!/usr/bin/env python3
# usage: check_change_windows.py BASE.def FINAL.def CHANGE_LIST DRAW_FOLDER...
import glob
import os
import sys

import klayout.db as kdb

import change_list
import drc_draws
from check_spare_cells import plain
from eco_drc_windows import place_box, read_def, route_boxes, routing


def fail(message):
    print(f"FAIL change windows: {message}")
    sys.exit(1)


def sizes(units):
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set")
    found = {}
    for lef in glob.glob(os.path.join(flow, "platforms/asap7/lef/*.lef")):
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                found[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return found


def connections(text):
    head = text.split("+")[0]
    return sorted(part.strip() for part in head.split("(")[1:])


# The die cut evenly into the count of windows that the reports give, in the factor pair that the clips fit best.
def window_grid(count, die, extents):
    width, height = die[2] - die[0], die[3] - die[1]
    best = None
    for columns in range(1, count + 1):
        if count % columns:
            continue
        rows = count // columns
        grid = ([die[0] + width * index / columns for index in range(columns + 1)],
                [die[1] + height * index / rows for index in range(rows + 1)])
        reach = drc_draws.fit(grid, extents)
        if best is None or reach < best[0]:
            best = (reach, grid)
    reach, (column_edges, row_edges) = best
    if reach > drc_draws.CLIP_MARGIN_SHARE * min(column_edges[1] - column_edges[0], row_edges[1] - row_edges[0]):
        fail(f"no grid of {count} windows fits the clips; the best leaves a clip {reach:.2f} um out")
    return column_edges, row_edges


def main():
    if len(sys.argv) < 5:
        fail("usage: check_change_windows.py BASE.def FINAL.def CHANGE_LIST DRAW_FOLDER...")
    base_path, final_path, list_path, folders = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    try:
        cells, edited = change_list.read(list_path)
        digest = drc_draws.sha256(final_path)
    except (OSError, change_list.ChangeListError) as error:
        fail(f"cannot read the inputs ({error})")

    # reports first: every draw must have passed on this DEF
    draws = []
    faults = []
    for folder in folders:
        draw, fault = drc_draws.read_report(folder, final_path, digest)
        if fault:
            faults.append(fault)
        else:
            draws.append(draw)
    for fault in faults:
        print(f"FAIL change windows: {fault}")
    if faults:
        sys.exit(1)
    counts = {draw["windows"] for draw in draws}
    if len(counts) != 1:
        fail(f"the reports cut the die into different counts of windows: {sorted(counts)}")

    base_units, base_components, base_nets = read_def(base_path)
    units, components, nets = read_def(final_path)
    if units != base_units:
        fail("the two DEFs have different units")
    _, die_box, _ = drc_draws.read_def(final_path)
    die = tuple(value / units for value in die_box)
    cell_sizes = sizes(units)

    # what changed: the change list's cells and nets, and whatever else differs from release 1.2's DEF
    components = {plain(name): value for name, value in components.items()}
    base_components = {plain(name): value for name, value in base_components.items()}
    nets = {plain(name): text for name, text in nets.items()}
    base_nets = {plain(name): text for name, text in base_nets.items()}
    named = {("cell", name) for name in cells} | {("net", name) for name in edited}
    differing = {("cell", name) for name, (_, text) in components.items()
                 if not name.startswith("FILLER_") and (name not in base_components or base_components[name][1] != text)}
    differing |= {("net", name) for name, text in nets.items() if name not in base_nets
                  or routing(base_nets[name]) != routing(text) or connections(base_nets[name]) != connections(text)}
    differing |= {("net", name) for name in base_nets if name not in nets}
    objects = []
    for kind, name in sorted(named | differing):
        if kind == "cell":
            if name not in components:
                fail(f"{name} is not a component of {final_path}")
            master, text = components[name]
            if master not in cell_sizes:
                fail(f"no LEF size of {master}")
            box = place_box(text, cell_sizes[master])
            if box is None:
                fail(f"{name} is not placed")
            objects.append((kind, name, [box]))
            continue
        # A net that lost its wire is drawn where it was; one without any wire where its pins are.
        text = nets.get(name) or base_nets.get(name)
        if text is None:
            fail(f"net {name} is in neither DEF")
        boxes = route_boxes(text) or (route_boxes(base_nets[name]) if name in base_nets else [])
        if not boxes:
            for instance in (part.split()[0] for part in connections(text)):
                if instance in components:
                    boxes.append(place_box(components[instance][1], cell_sizes[components[instance][0]]))
        if not boxes:
            fail(f"net {name} has neither wire nor pins on cells")
        objects.append((kind, name, boxes))
    unnamed = sorted(differing - named)
    print(f"changed: {len(cells)} spare cells taken and {len(edited)} nets edited by the change list; the DEF differs "
          f"from release 1.2's at {len(differing)} objects, {len(unnamed)} of them not in the change list")
    for kind, name in unnamed[:20]:
        print(f"  also changed: {kind} {name}")

    # each draw's windows in database units
    extents = []
    for draw in draws:
        draw["clips"] = drc_draws.read_clips(draw, die)
        extents += draw["clips"]
    column_edges, row_edges = window_grid(counts.pop(), die, extents)
    edges_x = [round(value * units) for value in column_edges]
    edges_y = [round(value * units) for value in row_edges]
    union = kdb.Region()
    for draw in draws:
        for _, box in draw["clips"]:
            column = drc_draws.index_of(box.center().x, column_edges)
            row = drc_draws.index_of(box.center().y, row_edges)
            union.insert(kdb.Box(edges_x[column], edges_y[row], edges_x[column + 1], edges_y[row + 1]))
    union.merge()
    print(f"windows: {len(column_edges) - 1} x {len(row_edges) - 1} on the die; {len(draws)} passing draws on this DEF")

    # An object is covered where the windows of the draws together hold every box of it.
    outside = []
    for kind, name, boxes in objects:
        shape = kdb.Region()
        for x1, y1, x2, y2 in boxes:
            shape.insert(kdb.Box(x1, y1, max(x2, x1 + 1), max(y2, y1 + 1)))
        shape.merge()
        left = shape - union
        if not left.is_empty():
            windows = set()
            for polygon in left.each():
                box = polygon.bbox()
                for column in range(len(edges_x) - 1):
                    for row in range(len(edges_y) - 1):
                        if box.overlaps(kdb.Box(edges_x[column], edges_y[row], edges_x[column + 1], edges_y[row + 1])):
                            windows.add((row, column))
            outside.append((kind, name, left.bbox(), windows))
    cells_count = sum(1 for kind, _, _ in objects if kind == "cell")
    print(f"covered: {len(objects) - len(outside)} of {len(objects)} changed objects ({cells_count} cells, "
          f"{len(objects) - cells_count} nets)")
    for kind, name, box, windows in outside:
        where = " ".join(f"r{row}c{column}" for row, column in sorted(windows))
        print(f"not covered: {kind} {name}, within ({box.left / units:.3f} {box.bottom / units:.3f}) "
              f"({box.right / units:.3f} {box.top / units:.3f}), windows {where}")
    if outside:
        fail(f"{len(outside)} of {len(objects)} changed objects are not wholly inside the windows of the passing draws")
    print(f"PASS change windows: every one of {len(objects)} changed objects lies inside the windows of "
          f"{len(draws)} passing draws")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{error.__class__.__name__}: {error}")
