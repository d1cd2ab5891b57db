#!/usr/bin/env python3
# usage: drc_draws.py FINAL.def OUT_FOLDER... [--table FILE] [--min-draws N]
import argparse
import bisect
import glob
import hashlib
import json
import os
import re
import sys

import klayout.db as kdb

from eco_drc_windows import VIA_LAYERS, place_box, route_boxes


# a never-drawn window with less signal wire than this share of the mean window's counts as sparse
SPARSE_SHARE = 0.25

# a clip reaches a little past its window, by far less than this share of the window
CLIP_MARGIN_SHARE = 0.25

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
SEED = re.compile(r"(?:drc|seed)[-_.]?(\d+)$")


def fail(message):
    print(f"FAIL drc draws: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# lines of one section of a DEF, statement by statement
def statements(lines):
    text = ""
    for line in lines:
        text += line
        if line.rstrip().endswith(";"):
            yield text
            text = ""
    if text.strip():
        raise ValueError(f"unfinished statement: {text.strip()[:80]}")


def read_def(path):
    units = die = None
    sections = {"COMPONENTS": [], "SPECIALNETS": [], "NETS": []}
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section:
                if words[:2] == ["END", section]:
                    section = None
                else:
                    sections[section].append(line)
            elif words[0] in sections:
                section = words[0]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                if len(corners) != 4:
                    raise ValueError(f"the die is not a rectangle: {line.strip()}")
                die = tuple(corners)
    if units is None or die is None or not sections["COMPONENTS"] or not sections["NETS"]:
        raise ValueError("no units, die area, components or nets")
    return units, die, sections


def read_lefs(flow):
    masters = {}
    for lef in glob.glob(os.path.join(flow, "platforms/asap7/lef/*.lef")):
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                masters[macro] = [None, None]
            elif macro and words[:1] == ["CLASS"]:
                masters[macro][0] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                masters[macro][1] = (float(words[1]), float(words[3]))
    return masters


# the stretches of [low, high] that fall into each interval between edges
def spans(low, high, edges):
    first = max(0, bisect.bisect_right(edges, low) - 1)
    last = min(len(edges) - 2, max(0, bisect.bisect_left(edges, high) - 1))
    for index in range(first, last + 1):
        part = min(high, edges[index + 1]) - max(low, edges[index])
        if part > 0 or low == high:
            yield index, max(part, 0.0)


def index_of(value, edges):
    return min(len(edges) - 2, max(0, bisect.bisect_right(edges, value) - 1))


# a figure is a bare value at the top of a report and a record with its value in a check
def figure(figures, name):
    value = figures.get(name)
    return value.get("value") if isinstance(value, dict) else value


def read_report(folder, def_path, digest):
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
        inputs = report["inputs"]
        drc = report["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"{path} cannot be read ({error.__class__.__name__}: {error})"

    # The layout checks read files.def, and the drc check holds files.gds to it. Another DEF among the inputs,
    # such as the frozen check's start, was not judged, so only a DEF listed beside a GDS of the same name counts
    # where there are several.
    layouts = [name for name in inputs if name.endswith(".def")]
    if len(layouts) > 1:
        layouts = [name for name in layouts if name[:-4] + ".gds" in inputs]
    if len(layouts) != 1:
        return None, f"{path} does not tell which DEF was judged (inputs: {', '.join(sorted(inputs)) or 'none'})"
    if inputs[layouts[0]] != digest:
        return None, (f"{folder} judged another DEF: {layouts[0]} with sha256 {inputs[layouts[0]][:16]}..., "
                      f"not {def_path} with {digest[:16]}...")

    status = drc.get("status")
    violations = figure(drc.get("figures", {}), "drc_violations")
    if status != "pass" or violations != 0:
        return None, f"{folder}: the drc check did not pass (status {status}, drc_violations {violations})"
    notes = [NOTE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        return None, f"{path} has no note of how many windows the deck ran on"

    seed = SEED.search(os.path.basename(os.path.normpath(folder)))
    return {
        "folder": folder,
        "seed": seed.group(1) if seed else "default",
        "drawn": int(notes[0].group(1)),
        "windows": int(notes[0].group(2)),
        "wire": figure(report.get("figures", {}), "wire_length_um"),
    }, None


# each clip's extent, from the vias V1 to V6 that it holds and that the clip cuts at its edge
def read_clips(draw, die):
    clips = sorted(glob.glob(os.path.join(draw["folder"], "drc", "window*.gds")))
    if len(clips) != draw["drawn"]:
        fail(f"{draw['folder']}/drc holds {len(clips)} clips, its report says {draw['drawn']}")
    extents = []
    for clip in clips:
        layout = kdb.Layout()
        try:
            layout.read(clip)
        except RuntimeError as error:
            fail(f"{clip} cannot be read: {error}")
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{clip} has {len(tops)} top cells")
        outline = tops[0].dbbox()
        if max(abs(a - b) for a, b in zip((outline.left, outline.bottom, outline.right, outline.top), die)) > 0.01:
            fail(f"{clip} spans {outline}, not the die of the DEF")
        box = kdb.DBox()
        for number in VIA_LAYERS:
            index = layout.find_layer(number, 0)
            if index is not None:
                box += kdb.Region(tops[0].begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty():
            fail(f"{clip} holds no via")
        extents.append((os.path.basename(clip), box))
    return extents


# How far the clips reach past the windows of a grid, each clip taken to the window that holds its centre.
def fit(grid, extents):
    columns, rows = grid
    worst = 0.0
    for _, box in extents:
        column = index_of(box.center().x, columns)
        row = index_of(box.center().y, rows)
        worst = max(worst, columns[column] - box.left, box.right - columns[column + 1],
                    rows[row] - box.bottom, box.top - rows[row + 1])
    return worst


def ranges(indices):
    indices = sorted(indices)
    parts = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        parts.append(f"{start}" if start == previous else f"{start}-{previous}")
        if index is not None:
            start = previous = index
    return ",".join(parts)


# windows as rows with the same columns merged: "r3-8 c0-2,28-30"
def compact(windows):
    by_row = {}
    for row, column in windows:
        by_row.setdefault(row, []).append(column)
    parts = []
    rows = sorted(by_row)
    start = 0
    while start < len(rows):
        end = start
        columns = ranges(by_row[rows[start]])
        while end + 1 < len(rows) and rows[end + 1] == rows[end] + 1 and ranges(by_row[rows[end + 1]]) == columns:
            end += 1
        label = f"r{rows[start]}" if start == end else f"r{rows[start]}-{rows[end]}"
        parts.append(f"{label} c{columns}")
        start = end + 1
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="windows held by sign-off's DRC draws on one layout")
    parser.add_argument("layout", metavar="FINAL.def")
    parser.add_argument("folders", metavar="OUT_FOLDER", nargs="+")
    parser.add_argument("--table", metavar="FILE", help="reStructuredText tables for the run record")
    parser.add_argument("--min-draws", type=int, default=1, metavar="N",
                        help="passing draws of distinct windows that must be there")
    options = parser.parse_args()

    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set")
    try:
        digest = sha256(options.layout)
    except OSError as error:
        fail(f"{options.layout} cannot be read: {error}")

    # reports first, so that a wrong folder fails before the layout is read
    draws = []
    faults = []
    for folder in options.folders:
        draw, fault = read_report(folder, options.layout, digest)
        if fault:
            faults.append(fault)
        else:
            draws.append(draw)
    for fault in faults:
        print(f"FAIL drc draws: {fault}")
    if faults:
        sys.exit(1)
    counts = {draw["windows"] for draw in draws}
    if len(counts) != 1:
        fail(f"the reports cut the die into different counts of windows: {sorted(counts)}")
    count = counts.pop()

    try:
        units, die_box, sections = read_def(options.layout)
    except (OSError, ValueError) as error:
        fail(f"{options.layout}: {error}")
    die = tuple(value / units for value in die_box)
    width, height = die[2] - die[0], die[3] - die[1]
    for draw in draws:
        draw["clips"] = read_clips(draw, die)
    extents = [extent for draw in draws for extent in draw["clips"]]

    # The window grid. The reports give the count of windows and sign-off's manual a size of 10 um. Every way of
    # cutting the die into that many windows is tried: the die divided evenly into each factor pair of the count,
    # and 10 um steps from the die's origin with a short last column and row where that gives the count. The grid
    # kept is the one that the clips fit best. On release 1.1's die the 651 windows are 31 x 21 of 9.870 x 9.707
    # um: every clip reaches 0.6 um past its window on each side away from the die's edge (0.84 um at most), where
    # 10 um steps would leave clips 5.3 um out and every other factor pair 3.9 um or more.
    candidates = []
    for columns in range(1, count + 1):
        if count % columns == 0:
            rows = count // columns
            grid = ([die[0] + width * index / columns for index in range(columns + 1)],
                    [die[1] + height * index / rows for index in range(rows + 1)])
            candidates.append((fit(grid, extents), f"the die cut evenly into {columns} x {rows}", grid))
    columns, rows = -(-width // 10), -(-height // 10)
    if columns * rows == count:
        grid = ([min(die[0] + 10 * index, die[2]) for index in range(int(columns) + 1)],
                [min(die[1] + 10 * index, die[3]) for index in range(int(rows) + 1)])
        candidates.append((fit(grid, extents), "10 um steps from the die's origin", grid))
    candidates.sort(key=lambda candidate: candidate[0])
    reach, cut, (column_edges, row_edges) = candidates[0]
    pitch = min(column_edges[1] - column_edges[0], row_edges[1] - row_edges[0])
    if reach > CLIP_MARGIN_SHARE * pitch:
        fail(f"no grid of {count} windows fits the clips: the best, {cut}, leaves a clip {reach:.2f} um out")
    columns, rows = len(column_edges) - 1, len(row_edges) - 1
    print(f"window grid: {columns} columns x {rows} rows of {column_edges[1] - column_edges[0]:.3f} x "
          f"{row_edges[1] - row_edges[0]:.3f} um, {cut}; row 0 is the south edge and column 0 the west edge")
    if len(candidates) > 1:
        print(f"  every clip lies within {reach:.2f} um of its window; the next best cut, {candidates[1][1]}, "
              f"leaves one {candidates[1][0]:.2f} um out")

    # each draw's windows
    union = set()
    distinct = set()
    for draw in draws:
        windows = set()
        for name, box in draw["clips"]:
            window = (index_of(box.center().y, row_edges), index_of(box.center().x, column_edges))
            if window in windows:
                fail(f"{draw['folder']}/drc/{name} falls on window r{window[0]} c{window[1]}, which another clip "
                     "of the same draw holds")
            windows.add(window)
        draw["new"] = len(windows - union)
        draw["held"] = windows
        union |= windows
        distinct.add(frozenset(windows))
        print(f"draw seed {draw['seed']}: {len(windows)} windows, {draw['new']} new to the union, drc pass with 0 "
              f"violations ({draw['folder']})")
    print(f"union: {len(union)} of {count} windows held by {len(options.folders)} passing draws "
          f"({len(distinct)} distinct)")

    # what each window holds, in um and um2
    masters = read_lefs(flow)
    wire = [[0.0] * columns for _ in range(rows)]
    macro = [[0.0] * columns for _ in range(rows)]
    logic = [[0.0] * columns for _ in range(rows)]
    physical = [[0.0] * columns for _ in range(rows)]
    try:
        placed = 0
        for statement in statements(sections["COMPONENTS"]):
            words = statement.split()
            if words[0] != "-" or len(words) < 3:
                raise ValueError(f"unparsed component: {statement.strip()[:80]}")
            if words[2] not in masters or masters[words[2]][1] is None:
                raise ValueError(f"no LEF size of {words[2]}")
            kind, size = masters[words[2]]
            box = place_box(statement, (round(size[0] * units), round(size[1] * units)))
            if box is None:
                raise ValueError(f"{words[1]} is not placed")
            placed += 1
            if kind == "BLOCK":
                target = macro
            elif kind in ("CORE SPACER", "CORE WELLTAP"):
                target = physical
            else:
                target = logic
            for column, across in spans(box[0] / units, box[2] / units, column_edges):
                for row, up in spans(box[1] / units, box[3] / units, row_edges):
                    target[row][column] += across * up

        supply = set()
        for statement in statements(sections["SPECIALNETS"]):
            words = statement.split()
            if words[:1] == ["-"]:
                supply.add(words[1])
        nets = total = 0
        for statement in statements(sections["NETS"]):
            words = statement.split()
            if words[0] != "-" or len(words) < 2:
                raise ValueError(f"unparsed net: {statement.strip()[:80]}")
            if words[1] in supply or re.search(r"\+ USE (POWER|GROUND)\b", statement):
                continue
            nets += 1
            for x1, y1, x2, y2 in route_boxes(statement):
                if x1 != x2 and y1 != y2:
                    raise ValueError(f"net {words[1]} has a diagonal segment")
                if x1 != x2:
                    row = index_of(y1 / units, row_edges)
                    for column, part in spans(x1 / units, x2 / units, column_edges):
                        wire[row][column] += part
                elif y1 != y2:
                    column = index_of(x1 / units, column_edges)
                    for row, part in spans(y1 / units, y2 / units, row_edges):
                        wire[row][column] += part
                total += (x2 - x1 + y2 - y1) / units
    except ValueError as error:
        fail(f"{options.layout}: {error}")
    held = sum(wire[row][column] for row, column in union)
    if total <= 0:
        fail(f"{options.layout} holds no routed signal wire")
    print(f"signal wire: {total:,.1f} um in {nets} nets of the DEF; the union's windows hold {held:,.1f} um, "
          f"{100 * held / total:.1f}%")

    # The DEF must give sign-off's own length where a report has it, or this reading is wrong.
    if all(draw["wire"] is None for draw in draws):
        print("  no report gives sign-off's wire_length_um, so only the DEF's hash ties the draws to it")
    for draw in draws:
        if draw["wire"] is not None:
            difference = abs(draw["wire"] - total) / draw["wire"]
            print(f"  sign-off's wire_length_um in {draw['folder']}: {draw['wire']:,.1f} um")
            if difference > 0.001:
                fail(f"the DEF's signal wire, {total:,.1f} um, differs from sign-off's by {100 * difference:.2f}%")

    # never drawn, by what the window holds
    mean = total / count
    groups = {}
    sparse = SPARSE_SHARE * mean
    holdings = ("macro only", "standard cells", "fill and taps only", "nothing placed")
    labels = [f"no signal wire, {holding}" for holding in holdings]
    labels += [f"signal wire under {sparse:.0f} um, {holding}" for holding in holdings]
    labels += [f"signal wire of {sparse:.0f} um or more"]
    for row in range(rows):
        for column in range(columns):
            if (row, column) in union:
                continue
            length = wire[row][column]
            if logic[row][column] > 0:
                holding = holdings[1]
            elif macro[row][column] > 0:
                holding = holdings[0]
            elif physical[row][column] > 0:
                holding = holdings[2]
            else:
                holding = holdings[3]
            if length == 0:
                label = f"no signal wire, {holding}"
            elif length < sparse:
                label = f"signal wire under {sparse:.0f} um, {holding}"
            else:
                label = labels[-1]
            groups.setdefault(label, []).append((row, column))
    missed = [window for windows in groups.values() for window in windows]
    missed_wire = sum(wire[row][column] for row, column in missed)
    print(f"never drawn: {len(missed)} windows, {100 * missed_wire / total:.1f}% of the signal wire "
          f"(a window holds {mean:.0f} um on average)")
    table = []
    for label in labels:
        if label not in groups:
            continue
        windows = groups[label]
        length = sum(wire[row][column] for row, column in windows)
        edge = sum(1 for row, column in windows if row in (0, rows - 1) or column in (0, columns - 1))
        table.append((label, len(windows), edge, length, compact(windows)))
        print(f"  {label}: {len(windows)} windows ({edge} at the die's edge), {length:,.1f} um, "
              f"{100 * length / total:.1f}%")
        print(f"    {compact(windows)}")

    if len(distinct) < options.min_draws:
        fail(f"{len(distinct)} passing draws of distinct windows, at least {options.min_draws} asked for")

    if options.table:
        lines = [
            ".. list-table:: DRC draws",
            "   :header-rows: 1",
            "",
            "   * - seed",
            "     - windows",
            "     - new to the union",
            "     - drc",
        ]
        for draw in draws:
            lines += [f"   * - {draw['seed']}", f"     - {len(draw['held'])}", f"     - {draw['new']}", "     - pass"]
        lines += [
            "",
            f"The passing draws held {len(union)} of the die's {count} windows ({columns} x {rows}), with "
            f"{100 * held / total:.1f}% of the signal wire ({held:,.0f} of {total:,.0f} um). A window holds "
            f"{mean:.0f} um on average. Rows count from the south edge and columns from the west edge.",
            "",
            ".. list-table:: Windows never drawn",
            "   :header-rows: 1",
            "",
            "   * - what the window holds",
            "     - windows",
            "     - at the die's edge",
            "     - signal wire",
            "     - windows by row and column",
        ]
        for label, number, edge, length, where in table:
            lines += [f"   * - {label}", f"     - {number}", f"     - {edge}",
                      f"     - {length:,.0f} um ({100 * length / total:.1f}%)", f"     - {where}"]
        lines += ["   * - total", f"     - {len(missed)}", f"     - {sum(row[2] for row in table)}",
                  f"     - {missed_wire:,.0f} um ({100 * missed_wire / total:.1f}%)", "     -"]
        with open(options.table, "w") as output:
            output.write("\n".join(lines) + "\n")

    print(f"PASS drc draws: {len(distinct)} passing draw{'s' if len(distinct) > 1 else ''} held {len(union)} of {count} windows, "
          f"{100 * held / total:.1f}% of the signal wire")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{error.__class__.__name__}: {error}")
