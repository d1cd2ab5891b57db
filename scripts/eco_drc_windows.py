#!/usr/bin/env python3
# usage: eco_drc_windows.py BASE.def ECO.def DRC_FOLDER...
# Sign-off's DRC runs on windows of the die. This lists the cells and nets that the ECO added or changed and
# tells which of them lie wholly inside the windows that the given sign-off runs drew.
import glob
import os
import re
import sys

import klayout.db as kdb


VIA_LAYERS = [21, 25, 35, 45, 55, 65]


def fail(message):
    print(f"FAIL eco drc windows: {message}")
    sys.exit(1)


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                current = None
            elif section == "components" and words[0] == "-":
                current = words[1]
                components[current] = [words[2], line]
            elif section == "components" and current:
                components[current][1] += line
            elif section == "nets" and words[0] == "-":
                current = words[1]
                nets[current] = line
            elif section == "nets" and current:
                nets[current] += line
    if units is None or not components or not nets:
        fail(f"{path} lacks its units, components or nets")
    return units, components, nets


def routing(text):
    start = text.find("+ ROUTED")
    return text[start:] if start >= 0 else ""


# the wire of a net as boxes: a segment between two points, or a point that holds a via or a patch
def route_boxes(text):
    boxes = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routing(text))[1:]:
        last = (None, None)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if len(points) == 1:
            boxes.append((points[0][0], points[0][1], points[0][0], points[0][1]))
    return boxes


def place_box(text, widths):
    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not found:
        return None
    x, y = int(found.group(1)), int(found.group(2))
    width, height = widths
    if found.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    if len(sys.argv) < 4:
        fail("usage: eco_drc_windows.py BASE.def ECO.def DRC_FOLDER...")
    base_units, base_components, base_nets = read_def(sys.argv[1])
    units, components, nets = read_def(sys.argv[2])
    if units != base_units:
        fail("the two DEFs have different units")

    # cell sizes from the LEF views that the flow uses
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set")
    sizes = {}
    for lef in glob.glob(os.path.join(flow, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")):
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    objects = []
    for name, (master, text) in sorted(components.items()):
        if name.startswith("FILLER_"):
            continue
        if name not in base_components or base_components[name][1] != text:
            if master not in sizes:
                fail(f"no size of {master}")
            objects.append(("cell", name, [place_box(text, sizes[master])]))
    for name, text in sorted(nets.items()):
        if name not in base_nets or routing(base_nets[name]) != routing(text):
            boxes = route_boxes(text)
            if boxes:
                objects.append(("net", name, boxes))
    if not objects:
        fail("the ECO changed no cell and no wire")

    # windows of each run, in database units of the DEF
    # A clip keeps the die's boundary and whole straps of the grid, so its extent is taken from the vias V1 to
    # V6 that it holds, which the clip cuts at its edge. That extent lies a little inside the window.
    windows = []
    for folder in sys.argv[3:]:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            fail(f"{folder} holds no DRC window")
        for clip in clips:
            layout = kdb.Layout()
            layout.read(clip)
            top = layout.top_cells()[0]
            box = kdb.DBox()
            for number in VIA_LAYERS:
                index = layout.find_layer(number, 0)
                if index is not None:
                    box += kdb.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if box.empty():
                fail(f"{clip} holds no via")
            windows.append((folder, os.path.basename(clip), round(box.left * units), round(box.bottom * units),
                            round(box.right * units), round(box.top * units)))

    # an object counts as drawn when the windows together hold every box of it
    drawn = kdb.Region()
    for _, _, x1, y1, x2, y2 in windows:
        drawn.insert(kdb.Box(x1, y1, x2, y2))
    drawn.merge()
    outside = []
    for kind, name, boxes in objects:
        shape = kdb.Region()
        for x1, y1, x2, y2 in boxes:
            shape.insert(kdb.Box(x1, y1, max(x2, x1 + 1), max(y2, y1 + 1)))
        left = shape - drawn
        if not left.is_empty():
            box = left.bbox()
            outside.append((kind, name, box.left, box.bottom, box.right, box.top))
    cells = sum(1 for kind, _, _ in objects if kind == "cell")
    print(f"changed: {cells} cells, {len(objects) - cells} nets; windows read: {len(windows)} from {len(sys.argv) - 3} runs")
    for kind, name, x1, y1, x2, y2 in outside:
        print(f"not drawn: {kind} {name}, within ({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f})")
    if outside:
        print(f"FAIL eco drc windows: {len(outside)} of {len(objects)} changed objects are not wholly inside the windows")
        sys.exit(1)
    print(f"PASS eco drc windows: every one of {len(objects)} changed objects lies inside the windows")


if __name__ == "__main__":
    main()
