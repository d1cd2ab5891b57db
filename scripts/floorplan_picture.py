#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

WIDTH_PIXELS = 900
BIN_UM = 2.16
FANOUT_LIMIT = 40
SCAN_AND_CLOCK_PINS = {"CLK", "SE", "SI"}

# shades by unit, in drawing order
UNITS = [
    ("spare", "spare cell groups (spare_*)", ("spare_",), 0x000000),
    ("control", "sequencer, register port (u_seq, u_regs)", ("u_seq", "u_regs"), 0x4E79A7),
    ("load", "weight load (u_wload)", ("u_wload",), 0x76B7B2),
    ("front", "front end (u_front)", ("u_front",), 0xEDC948),
    ("xbar", "crossbar, operand units (u_xbar, u_operand*)", ("u_xbar", "u_operand"), 0xF28E2B),
    ("embed", "embedding register (u_embed)", ("u_embed", "u_emb"), 0xFF9DA7),
    ("mac", "MAC ports (u_mac0, u_mac1)", ("u_mac", "u_act"), 0xE15759),
    ("gate", "gate units (u_gate0, u_gate1)", ("u_gate", "u_state"), 0x59A14F),
    ("sampler", "sampler (u_sampler)", ("u_sampler",), 0xB07AA1),
    ("group", "bank-group channel logic (u_group*)", ("u_group",), 0x9C755F),
    ("other", "clock tree, reset, scan buffers", ("clkbuf", "sram_skew", "u_clock", "u_rst", "scan_out"), 0xC8C8C8),
]
UNIT_NAMES = [unit[0] for unit in UNITS]
MACRO_COLOR = 0x202020
TEXT_COLOR = 0x000000

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"floorplan picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS" and cells[name]["class"] is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return cells


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    die = None
    units = None
    components = {}
    nets = []
    section = None
    statement = ""
    connections = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = numbers[:4]
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
                if words[0] != "-" or not placed:
                    continue
                at = placed[0]
                components[plain(words[1])] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
            elif section == "nets":
                if text.startswith("- "):
                    connections = []
                    nets.append(connections)
                    parts = text.split(None, 2)
                    text = parts[2] if len(parts) > 2 else ""
                if connections is None:
                    continue
                head = re.split(r"[+;]", text, maxsplit=1)
                for instance, pin in CONNECTION.findall(head[0]):
                    if instance != "PIN":
                        connections.append((plain(instance), pin))
                if len(head) > 1:
                    connections = None
    if die is None or units is None or not components or not nets:
        fail(f"{path} gives no die area, units, components or nets")
    return die, units, components, nets


def unit_of_name(name):
    for unit, _, prefixes, _ in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


# Synthesis names about half the cells by number only, so these take the unit that most of their
# neighbours have, spreading out from the cells that carry the RTL hierarchy in their names.
def assign_units(logic, nets):
    units = {name: unit_of_name(name) for name in logic}
    neighbours = defaultdict(list)
    gated = defaultdict(list)
    for connections in nets:
        members = [instance for instance, pin in connections if instance in logic and pin not in SCAN_AND_CLOCK_PINS]
        if 2 <= len(members) <= FANOUT_LIMIT:
            for member in members:
                neighbours[member].extend(other for other in members if other != member)
        gates = [instance for instance, pin in connections if pin == "GCLK" and instance in logic]
        for gate in gates:
            gated[gate].extend(instance for instance, pin in connections if pin == "CLK")

    # register clock gates follow the registers that they clock
    for gate, sinks in gated.items():
        if units[gate] is None:
            votes = Counter(units[sink] for sink in sinks if units.get(sink))
            if votes:
                units[gate] = votes.most_common(1)[0][0]

    pending = [name for name in logic if units[name] is None]
    while pending:
        decided = {}
        for name in pending:
            votes = Counter(units[other] for other in neighbours[name] if units[other] and units[other] not in ("other", "spare"))
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        if not decided:
            break
        units.update(decided)
        pending = [name for name in pending if name not in decided]
    for name in pending:
        units[name] = "other"
    return units


def main():
    if len(sys.argv) < 4:
        fail("usage: floorplan_picture.py DEF PICTURE LEF...")
    def_path, picture, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells = read_lef_cells(lef_paths)
    die, units_per_um, components, nets = read_def(def_path)

    macros = {}
    logic = {}
    for name, (cell, x, y, orient) in components.items():
        if cell not in cells or cells[cell]["size"] is None:
            fail(f"no LEF size for {cell} ({name})")
        width, height = cells[cell]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / units_per_um, y / units_per_um, x / units_per_um + width, y / units_per_um + height)
        kind = cells[cell]["class"] or ""
        if kind.startswith("BLOCK"):
            macros[name] = box
        elif kind.startswith("CORE") and kind != "CORE WELLTAP" and not cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            logic[name] = box
    if len(macros) != 21:
        fail(f"{len(macros)} macros in {def_path}, not the floorplan's 21")

    units = assign_units(logic, nets)
    counts = Counter(units.values())
    for unit in UNIT_NAMES:
        if unit not in ("other", "spare") and counts[unit] == 0:
            fail(f"no standard cells of unit {unit}")
    named = sum(1 for name in logic if unit_of_name(name))
    print(f"standard cells {len(logic)}, {named} named by unit, macros {len(macros)}")
    print("cells by shade: " + ", ".join(f"{unit} {counts[unit]}" for unit in UNIT_NAMES))

    die_box = db.DBox(*(value / units_per_um for value in die))
    width, height = draw(picture, die_box, macros, logic, units)
    print(f"picture {picture}, {width} x {height} pixels")


def draw(picture, die_box, macros, logic, units):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nvc_floorplan")
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(UNIT_NAMES)}
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    def label(text, x, y, centred=False):
        shape = db.DText(text, db.DTrans(db.DVector(x, y)))
        shape.valign = db.VAlign.VAlignCenter
        if centred:
            shape.halign = db.HAlign.HAlignCenter
        top.shapes(text_layer).insert(shape)

    # cell area by bin, and the unit with the most area takes the bin
    area = defaultdict(Counter)
    for name, box in logic.items():
        area[(int(box.center().x // BIN_UM), int(box.center().y // BIN_UM))][units[name]] += box.area()
    bins = defaultdict(db.Region)
    for (column, row), shares in area.items():
        square = db.DBox(column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM)
        bins[shares.most_common(1)[0][0]].insert(square.to_itype(layout.dbu))
    for unit, region in bins.items():
        top.shapes(layers[unit]).insert(region.merged())

    top.shapes(outline_layer).insert(die_box)
    for name, box in macros.items():
        top.shapes(macro_layer).insert(box)
        label(macro_label(name), box.center().x, box.center().y, centred=True)

    # legend under the die, in two columns
    scale = WIDTH_PIXELS / (die_box.width() + 6.0)
    swatch = 12 / scale
    row_height = 18 / scale
    rows = (len(UNITS) + 1) // 2
    for index, (unit, legend, _, _) in enumerate(UNITS):
        x = die_box.left + (index // rows) * die_box.width() / 2
        y = die_box.bottom - 8 / scale - (index % rows + 1) * row_height
        top.shapes(layers[unit]).insert(db.DBox(x, y, x + swatch, y + swatch))
        label(legend, x + 18 / scale, y + swatch / 2)
    y = die_box.bottom - 8 / scale - (rows + 1) * row_height
    top.shapes(macro_layer).insert(db.DBox(die_box.left, y, die_box.left + swatch, y + swatch))
    label("SRAM macro (g0 b1: bank 1 of group 0, act: activation copy)", die_box.left + 18 / scale, y + swatch / 2)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#%06x" % TEXT_COLOR)
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for unit, _, _, color in UNITS:
        add_layer(view, layers[unit], color, color, 0)
    add_layer(view, macro_layer, MACRO_COLOR, 0xFFFFFF, 1, width=2)
    add_layer(view, outline_layer, MACRO_COLOR, MACRO_COLOR, 1)
    # The text layer's frame colour marks each text's origin, so it is the background's.
    add_layer(view, text_layer, 0xFFFFFF, 0xFFFFFF, 1)
    frame = db.DBox(die_box.left - 3.0, y - 4 / scale, die_box.right + 3.0, die_box.top + 3.0)
    view.zoom_box(frame)
    height = int(round(frame.height() * scale))
    view.save_image(picture, WIDTH_PIXELS, height)
    return WIDTH_PIXELS, height


def macro_label(name):
    match = re.match(r"u_group(\d)\.u_bank(\d)\.", name)
    if match:
        return f"g{match.group(1)} b{match.group(2)}"
    # the activation copies are too narrow for a label on one line
    return {"u_emb.u_ram": "emb", "u_state.u_ram": "state", "u_sampler.u_cdf.u_ram": "CDF",
            "u_act0.u_ram": "act\n0", "u_act1.u_ram": "act\n1"}.get(name, name.split(".")[0])


def add_layer(view, layer, frame, fill, pattern, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


if __name__ == "__main__":
    main()
