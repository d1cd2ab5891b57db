#!/usr/bin/env python3
# usage: check_masks.py BEFORE.gds AFTER.gds LAYER_PROPERTIES.lyp TECHNOLOGY.lyt [--threads N]
import argparse
import multiprocessing
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

METAL = re.compile(r"^M[1-9]$")
VIA = re.compile(r"^V[0-8]$")
MIDDLE_OF_LINE = ("LIG", "LISD")
MARKERS = ("BOUNDARY", "DIEAREA", "Die", "TEXT")
NEW_MASKS = ("metal", "via", "via (middle of line)")


def fail(message):
    print(f"FAIL masks: {message}")
    sys.exit(1)


# layer names of the kit: the display properties give "19 / 0 M1 drawing", the technology's layer map "M1 : 19/0"
def kit_layers(properties, technology):
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", entry.findtext("source", ""))
        words = entry.findtext("name", "").replace("/", " ").split()
        if source and len(words) >= 3:
            names[(int(source.group(1)), int(source.group(2)))] = (words[2], " ".join(words[3:]))
    mapping = ElementTree.parse(technology).getroot().iter("layer-map")
    for text in (entry.text or "" for entry in mapping):
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text):
            base, _, purpose = name.partition(".")
            names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))
    if not names:
        fail(f"no layer names in {properties} or {technology}")
    return names


def kind(name):
    if METAL.match(name):
        return "metal"
    if name == "V0":
        return "via (middle of line)"
    if VIA.match(name):
        return "via"
    if name in MIDDLE_OF_LINE:
        return "middle of line"
    if name in MARKERS:
        return "marker"
    return "front end"


# the area of the XOR of one layer, in um2
def difference(number):
    regions = []
    for layout in LAYOUTS:
        index = layout.find_layer(*number)
        store = kdb.DeepShapeStore()
        regions.append((kdb.Region() if index is None else kdb.Region(layout.top_cells()[0].begin_shapes_rec(index), store), store))
    xor = regions[0][0] ^ regions[1][0]
    return None if xor.is_empty() else xor.area() * LAYOUTS[0].dbu * LAYOUTS[0].dbu


LAYOUTS = []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("properties")
    parser.add_argument("technology")
    parser.add_argument("--threads", type=int, default=1)
    options = parser.parse_args()

    try:
        names = kit_layers(options.properties, options.technology)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer names ({error})")
    for path in (options.before, options.after):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        LAYOUTS.append(layout)
    before, after = LAYOUTS
    if before.top_cells()[0].name != after.top_cells()[0].name or abs(before.dbu - after.dbu) > 1e-12:
        fail("the two layouts differ in top cell or database unit")

    numbers = sorted({(info.layer, info.datatype) for layout in LAYOUTS for info in layout.layer_infos()})
    # Layers are compared side by side in processes forked after the layouts are read.
    with multiprocessing.get_context("fork").Pool(options.threads) as pool:
        areas = pool.map(difference, numbers, chunksize=1)
    changed = []
    same = []
    for number, area in zip(numbers, areas):
        name, purpose = names.get(number, (None, None))
        label = f"{number[0]}/{number[1]} {name} {purpose}" if name else f"{number[0]}/{number[1]} (not in the kit's layer map)"
        if area is None:
            same.append(label)
            continue
        changed.append((label, kind(name) if name else "unknown", area))
        print(f"changed: {label}, {changed[-1][1]}, {area:.4f} um2 of difference")
    print(f"unchanged: {', '.join(same) if same else 'none'}")

    masks = sorted({label.split()[1] for label, kind_of, _ in changed if kind_of in NEW_MASKS})
    print(f"layers changed: {len(changed)} of {len(numbers)}; metal and via masks made anew: {', '.join(masks) or 'none'}")
    others = [(label, kind_of) for label, kind_of, _ in changed if kind_of not in NEW_MASKS]
    if others:
        fail(f"{len(others)} layers that are not metal or via changed: " +
             ", ".join(f"{label} ({kind_of})" for label, kind_of in others))
    print(f"PASS masks: only metal and via layers differ from {options.before}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{error.__class__.__name__}: {error}")
