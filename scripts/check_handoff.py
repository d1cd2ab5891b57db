#!/usr/bin/env python3
import os
import re
import sys

import check_scan_shift

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
PORT = re.compile(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")

failures = []


def report(passed, subject, message):
    print(f"{'PASS' if passed else 'FAIL'} {subject}: {message}")
    if not passed:
        failures.append(subject)


def expand(declarations):
    ports = {}
    for direction, msb, lsb, name in declarations:
        if msb == "":
            ports[name] = direction
            continue
        low, high = sorted((int(msb), int(lsb)))
        for index in range(low, high + 1):
            ports[f"{name}[{index}]"] = direction
    return ports


def rtl_ports(path, top):
    with open(path) as rtl:
        text = re.sub(r"//[^\n]*", "", rtl.read())
    header = re.search(rf"\bmodule\s+{top}\b[^(]*\((.*?)\);", text, re.DOTALL)
    if not header:
        raise ValueError(f"no module {top} in {path}")
    return expand(PORT.findall(header.group(1)))


def netlist_ports(path):
    declarations = []
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0] in ("wire", "assign"):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                declarations.append(match.groups(default=""))
    return expand(declarations)


def lef_pins(path, top):
    pins = {}
    supplies = {}
    size = None
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                pins[pin]["layers"].add(words[1])
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
    if size is None:
        raise ValueError(f"no MACRO {top} with a SIZE in {path}")
    for name in [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]:
        supplies[name] = pins.pop(name)
    return {name: pin["direction"] for name, pin in pins.items()}, supplies, size


def liberty_view(path, top):
    with open(path) as liberty:
        text = liberty.read()
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.MULTILINE)
    cell = re.search(rf"\bcell\s*\(\s*\"?{top}\"?\s*\)", text)
    if not library or not cell:
        raise ValueError(f"no library with a cell {top}")
    ports = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text[cell.end():]):
        ports[match.group(1)] = match.group(2)
    clock_to_output = []
    for group in re.finditer(r"timing_type\s*:\s*rising_edge\s*;(.*?)(?=\btiming\s*\(|\bpin\s*\(|\Z)", text, re.DOTALL):
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)", group.group(1), re.DOTALL):
            clock_to_output.extend(float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.group(1)))
    return library.group(1), ports, max(clock_to_output, default=None)


def compare(subject, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    faults = []
    if missing:
        faults.append(f"missing {', '.join(missing[:8])}" + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))
    if extra:
        faults.append(f"not in the RTL {', '.join(extra[:8])}")
    if turned:
        faults.append(f"other direction than in the RTL {', '.join(turned[:8])}")
    report(not faults, subject, ", ".join(faults) if faults else f"{len(found)}, equal to the ports of the RTL")


def gds_outline(path, top):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        raise ValueError(f"top cells {names}")
    box = layout.top_cells()[0].dbbox()
    return (round(box.width(), 4), round(box.height(), 4))


def main():
    if len(sys.argv) < 4:
        print("usage: check_handoff.py TOP RTL_FILE FOLDER [REGISTER...]", file=sys.stderr)
        sys.exit(1)
    top, rtl_path, folder = sys.argv[1:4]
    registers = sys.argv[4:]
    views = [f"{top}.gds", f"{top}.v", f"{top}.lef", f"{top}.spef", f"{top}_scan_chains"]
    views += [f"{top}_{corner}.lib" for corner in CORNERS]
    views += [f"{top}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]

    # files
    for view in views:
        path = os.path.join(folder, view)
        if not os.path.isfile(path):
            report(False, view, "missing")
        elif os.path.getsize(path) == 0:
            report(False, view, "empty")
        else:
            print(f"{view:16} {os.path.getsize(path) / 1e6:10.3f} MB")
    if failures:
        sys.exit(1)
    path = {view: os.path.join(folder, view) for view in views}

    try:
        ports = rtl_ports(rtl_path, top)
    except (OSError, ValueError) as error:
        report(False, "RTL ports", str(error))
        sys.exit(1)

    # abstract
    size = None
    try:
        pins, supplies, size = lef_pins(path[f"{top}.lef"], top)
        compare(f"{top}.lef pins", pins, ports)
        supply_uses = {name: pin["use"] for name, pin in supplies.items()}
        report(supply_uses == {"VDD": "POWER", "VSS": "GROUND"}, f"{top}.lef supply pins",
               ", ".join(f"{name} {pin['use'].lower()} on {' '.join(sorted(pin['layers']))}" for name, pin in sorted(supplies.items())) or "none")
    except (OSError, ValueError) as error:
        report(False, f"{top}.lef", f"cannot read ({error})")

    # layout and netlist
    try:
        outline = gds_outline(path[f"{top}.gds"], top)
        lef_size = f"{size[0]} x {size[1]} um" if size else "none"
        report(outline == size, f"{top}.gds outline", f"{outline[0]} x {outline[1]} um, the LEF's size {lef_size}")
    except (ImportError, OSError, RuntimeError, ValueError) as error:
        report(False, f"{top}.gds", f"cannot read ({error})")
    try:
        compare(f"{top}.v ports", netlist_ports(path[f"{top}.v"]), ports)
    except OSError as error:
        report(False, f"{top}.v", f"cannot read ({error})")
    with open(path[f"{top}.spef"]) as spef:
        header = spef.read(4096)
    report(re.search(rf'^\*DESIGN\s+"{top}"', header, re.MULTILINE) is not None, f"{top}.spef", "design name in the header")

    # scan chains
    # The scan shift check compares the chains with a simulation. Here they must fit the ports of the RTL.
    try:
        chains = check_scan_shift.read_description(path[f"{top}_scan_chains"])["chains"]
        faults = []
        for chain in chains:
            for name, direction in ((chain["scan_in"], "input"), (chain["scan_out"], "output")):
                if ports.get(name) != direction:
                    faults.append(f"chain {chain['index']}: {name} is no {direction} of the RTL")
        used = [name for chain in chains for name in (chain["scan_in"], chain["scan_out"])]
        if len(set(used)) != len(used):
            faults.append("a scan port serves two chains")
        lengths = [chain["length"] for chain in chains]
        report(not faults and bool(chains), f"{top}_scan_chains", "; ".join(faults[:4]) if faults else
               f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops on ports of the RTL")
    except (OSError, ValueError) as error:
        report(False, f"{top}_scan_chains", f"cannot read ({error})")
        chains = []

    # registers that the release must hold, in the netlist and on a chain
    if registers:
        with open(path[f"{top}.v"]) as netlist:
            instances = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", netlist.read(), re.MULTILINE))
        on_chains = {flop["instance"]: chain["index"] for chain in chains for flop in chain["flops"]}
        # a register goes by its RTL name, which synthesis extends after a '$'
        for register in registers:
            found = sorted(name for name in instances if name == register or name.startswith(register + "$"))
            chained = [name for name in found if name in on_chains]
            report(len(found) == 1 and len(chained) == 1, f"register {register}",
                   f"{found[0]} in {top}.v and on chain {on_chains[found[0]]}" if len(found) == 1 and chained else
                   f"{len(found)} instances in {top}.v, {len(chained)} on a chain")

    # timing views
    # A fast view that shares the slow view's clock to output is the trace of corners loaded together.
    latest = {}
    for corner in CORNERS:
        view = f"{top}_{corner}.lib"
        try:
            library, lib_ports, latest[corner] = liberty_view(path[view], top)
        except (OSError, ValueError) as error:
            report(False, view, f"cannot read ({error})")
            continue
        report(library == f"{top}_{corner}", f"{view} library", library)
        compare(f"{view} pins", lib_ports, ports)
    if len(latest) == len(CORNERS) and None not in latest.values():
        figures = ", ".join(f"{corner} {latest[corner]:.1f} ps" for corner in CORNERS)
        report(latest["SS"] > latest["TT"] > latest["FF"], "latest clock to output", figures)
    else:
        report(False, "latest clock to output", "a view has no clocked output arc")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
