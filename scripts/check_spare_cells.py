#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

COVERAGE_LIMIT_UM = 40.0
SHARE_LIMIT_PERCENT = 1.5
REGISTER_PORT_REACH_UM = 40.0
REGISTER_PORT_PREFIX = "u_regs"

# the change on record besides its gates: 13 tap buffers and a hold buffer, and the STOPPED register
CHANGE_BUFFERS = 14
CHANGE_FLOPS = 1

# contents of a group: type, count, master pattern
GROUP_CONTENTS = [
    ("nand2", 2, r"NAND2x1_ASAP7_75t_R"),
    ("nor2", 2, r"NOR2x1_ASAP7_75t_R"),
    ("aoi21", 2, r"AOI21x1_ASAP7_75t_R"),
    ("oai21", 2, r"OAI21x1_ASAP7_75t_R"),
    ("inv", 2, r"INVx1_ASAP7_75t_R"),
    ("buf", 4, r"BUFx2_ASAP7_75t_R"),
    ("flop", 2, r"SDFHx\d+_ASAP7_75t_R"),
]
TIE_MASTER = r"TIELOx1_ASAP7_75t_R"
TIE_OUTPUT = "L"
FLOP_TIED_PINS = ("D", "SI", "SE")
MAPPED_TYPES = {
    "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2",
    "AOI21x1_ASAP7_75t_R": "aoi21",
    "OAI21x1_ASAP7_75t_R": "oai21",
    "INVx1_ASAP7_75t_R": "inv",
    "BUFx2_ASAP7_75t_R": "buf",
}

SPARE_NAME = re.compile(r"^spare_g(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
MAPPED_INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", re.MULTILINE)

failures = 0


class ReadError(Exception):
    pass


def report(passed, item, message):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {message}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise ReadError("the LEF files hold no cells")
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    components = {}
    nets = []
    section = None
    statement = ""
    connections = None
    declared = {}
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif re.match(r"^COMPONENTS\s+\d+\s*;", text):
                    section = "components"
                    declared["components"] = int(text.split()[1])
                elif re.match(r"^NETS\s+\d+\s*;", text):
                    section = "nets"
                    declared["nets"] = int(text.split()[1])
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
                if words[0] != "-" or len(words) < 3:
                    raise ReadError(f"unparsed component: {' '.join(words)[:80]}")
                status = None
                location = None
                orient = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        status = word
                        location = (int(words[index + 2]), int(words[index + 3]))
                        orient = words[index + 5]
                components[plain(words[1])] = {"master": words[2], "status": status, "location": location,
                                               "orient": orient}
            elif section == "nets":
                if text.startswith("- "):
                    parts = text.split(None, 2)
                    connections = []
                    nets.append((plain(parts[1]), connections))
                    text = parts[2] if len(parts) > 2 else ""
                if connections is None:
                    continue
                head = re.split(r"[+;]", text, maxsplit=1)
                for instance, pin in CONNECTION.findall(head[0]):
                    connections.append((plain(instance), pin))
                if len(head) > 1:
                    connections = None
    if units is None:
        raise ReadError("no UNITS DISTANCE MICRONS")
    if "components" not in declared or len(components) != declared["components"]:
        raise ReadError(f"{len(components)} components read, {declared.get('components')} declared")
    if "nets" not in declared or len(nets) != declared["nets"]:
        raise ReadError(f"{len(nets)} nets read, {declared.get('nets')} declared")
    return units, components, nets


def read_mapped(path):
    with open(path) as netlist:
        text = netlist.read()
    counts = Counter(MAPPED_INSTANCE.findall(text))
    if not counts:
        raise ReadError(f"{path} holds no cells")
    unknown = sorted(master for master in counts if master not in MAPPED_TYPES)
    if unknown:
        raise ReadError(f"the mapped change holds cells that no spare type gives: {', '.join(unknown)}")
    return Counter({MAPPED_TYPES[master]: count for master, count in counts.items()})


def centre(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return x / units + width / 2, y / units + height / 2


# the counts of a grid group in the layout variant's settings, where they may differ from a cluster group's
def read_grid_counts(path):
    with open(path) as settings:
        text = settings.read()
    match = re.search(r"^dict set ::variant spare_grid_counts \{([^}]*)\}", text, re.MULTILINE)
    if not match:
        raise ReadError(f"{path} sets no spare_grid_counts")
    words = match.group(1).split()
    counts = dict(zip(words[0::2], (int(word) for word in words[1::2])))
    unknown = sorted(set(counts) - {kind for kind, _, _ in GROUP_CONTENTS})
    if unknown or len(words) % 2:
        raise ReadError(f"{path} gives spare_grid_counts that name {', '.join(unknown) or 'an odd list'}")
    return counts


def main():
    arguments = sys.argv[1:]
    variant_path = None
    if len(arguments) >= 2 and arguments[0] == "--variant":
        variant_path, arguments = arguments[1], arguments[2:]
    if len(arguments) < 3:
        print("usage: check_spare_cells.py [--variant SETTINGS.tcl] FINAL.def MAPPED_CHANGE.v LEF...")
        sys.exit(1)
    def_path, mapped_path, lef_paths = arguments[0], arguments[1], arguments[2:]

    try:
        full_counts = {kind: count for kind, count, _ in GROUP_CONTENTS}
        grid_counts = read_grid_counts(variant_path) if variant_path else full_counts
        masters = read_lefs(lef_paths)
        units, components, nets = read_def(def_path)
        demand = read_mapped(mapped_path)
    except (OSError, ValueError, IndexError, ReadError) as error:
        print(f"FAIL spare cells: cannot read the inputs ({error})")
        sys.exit(1)

    missing = sorted({component["master"] for component in components.values() if component["master"] not in masters})
    if missing:
        print(f"FAIL spare cells: no LEF for {', '.join(missing[:5])}")
        sys.exit(1)
    unplaced = [name for name, component in components.items() if component["location"] is None]
    if unplaced:
        print(f"FAIL spare cells: {len(unplaced)} components are not placed, such as {', '.join(unplaced[:5])}")
        sys.exit(1)

    # cells by kind
    spares = {}
    logic = []
    strays = []
    for name, component in components.items():
        master = component["master"]
        if masters[master]["class"] == "BLOCK" or PHYSICAL_ONLY.match(master):
            continue
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if match:
                spares[name] = (int(match.group(1)), "tie" if match.group(2) else match.group(3),
                                None if match.group(2) else int(match.group(4)))
            else:
                strays.append(name)
            continue
        logic.append(name)

    groups = defaultdict(dict)
    for name, (group, kind, index) in spares.items():
        groups[group][name] = (kind, index)
    if not groups:
        report(False, "spare cells", "the layout has no spare groups")
        sys.exit(1)

    # counts for the other figures
    spare_area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
                     for name in spares)
    placed = len(logic) + len(spares) + len(strays)
    print(f"spare cells {len(spares)} in {len(groups)} groups, area {spare_area:.3f} um2; logic cells {len(logic)}; "
          f"placed standard cells {placed} (fill, taps, decaps and macros not counted)")

    # coverage
    group_centres = {}
    for group, members in sorted(groups.items()):
        points = [centre(components[name], masters, units) for name in members]
        group_centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = (0.0, None, None)
    for name in logic:
        x, y = centre(components[name], masters, units)
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in group_centres.items())
        if distance > worst[0]:
            worst = (distance, name, group)
    report(worst[0] <= COVERAGE_LIMIT_UM, "coverage",
           f"every logic cell within {worst[0]:.2f} um (x plus y) of a group centre, limit {COVERAGE_LIMIT_UM:g} um; "
           f"farthest {worst[1]}, nearest group g{worst[2]}")

    # share
    share = 100.0 * (len(spares) + len(strays)) / placed
    report(share <= SHARE_LIMIT_PERCENT, "share",
           f"{share:.2f}% ({len(spares) + len(strays)} spare cells of {placed} placed standard cells), "
           f"limit {SHARE_LIMIT_PERCENT:g}%")

    # contents and connections
    pins_of = defaultdict(dict)
    net_pins = {}
    for net, connections in nets:
        net_pins[net] = connections
        for instance, pin in connections:
            if instance in components:
                pins_of[instance][pin] = net
    faults = []
    if strays:
        faults.append(f"{len(strays)} spare cells outside the naming scheme, such as {', '.join(strays[:3])}")
    numbers = sorted(groups)
    absent = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    if absent:
        faults.append(f"groups {', '.join(f'g{group}' for group in absent)} missing from g0 to g{numbers[-1]}")

    def driven_elsewhere(net, name):
        for instance, pin in net_pins.get(net, []):
            if instance == "PIN":
                return True
            if instance != name and instance in components and \
                    masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                return True
        return False

    def loads(net, name):
        return [(instance, pin) for instance, pin in net_pins.get(net, []) if instance != name]

    # A group holds a cluster group's cells, or the smaller set of a grid group where the variant gives one.
    make_ups = Counter()
    for group in numbers:
        members = groups[group]
        prefix = f"spare_g{group}"
        held = Counter(kind for kind, _ in members.values() if kind != "tie")
        counts = grid_counts if all(held[kind] == grid_counts.get(kind, 0) for kind in full_counts) else full_counts
        make_ups[sum(counts.values()) + 1] += 1
        expected = {f"{prefix}_tie": TIE_MASTER}
        for kind, count, pattern in GROUP_CONTENTS:
            for index in range(counts.get(kind, 0)):
                expected[f"{prefix}_{kind}_{index}"] = pattern
        for name in sorted(set(expected) - set(members)):
            faults.append(f"{name} missing")
        for name in sorted(set(members) - set(expected)):
            faults.append(f"{name} is not part of a group")
        for name in sorted(set(members) & set(expected)):
            component = components[name]
            if not re.fullmatch(expected[name], component["master"]):
                faults.append(f"{name} is {component['master']}, not {expected[name]}")
            if component["status"] != "FIXED":
                faults.append(f"{name} is {component['status']}, not FIXED")

        tie = f"{prefix}_tie"
        tie_net = pins_of[tie].get(TIE_OUTPUT) if tie in members else None
        if tie in members and tie_net is None:
            faults.append(f"{tie} drives no net")
        tied = {(tie, TIE_OUTPUT)}
        for name, (kind, _) in sorted(members.items()):
            if kind == "tie" or name not in expected:
                continue
            pins = masters[components[name]["master"]]["pins"]
            for pin, direction in sorted(pins.items()):
                net = pins_of[name].get(pin)
                if kind == "flop" and pin == "CLK":
                    if net is None or not driven_elsewhere(net, name):
                        faults.append(f"{name} CLK is on {net or 'no net'}, which no clock drives")
                elif direction == "INPUT" and (kind != "flop" or pin in FLOP_TIED_PINS):
                    if net is None or net != tie_net:
                        faults.append(f"{name} {pin} is on {net or 'no net'}, not on the tie net {tie_net}")
                    else:
                        tied.add((name, pin))
                elif direction == "OUTPUT" and net is not None and loads(net, name):
                    faults.append(f"{name} {pin} drives {net} ({len(loads(net, name))} pins), so it is in use")
        if tie_net is not None:
            others = [f"{instance} {pin}" for instance, pin in net_pins.get(tie_net, []) if (instance, pin) not in tied]
            if others:
                faults.append(f"the tie net {tie_net} also reaches {', '.join(others[:3])}")
    sizes = " and ".join(f"{number} groups of {size} cells" for size, number in sorted(make_ups.items(), reverse=True))
    report(not faults, "contents",
           f"{sizes}, inputs on the group's "
           f"tie net, outputs open, flops out of the chains" + (f"; {len(faults)} faults" if faults else ""))
    for fault in faults[:20]:
        print(f"  {fault}")

    # register port
    registers = []
    for name in logic:
        pins = masters[components[name]["master"]]["pins"]
        if name.startswith(REGISTER_PORT_PREFIX) and "CLK" in pins and "D" in pins:
            registers.append(centre(components[name], masters, units))
    if not registers:
        report(False, "register port", f"no registers named {REGISTER_PORT_PREFIX}*")
    else:
        port_x = sum(x for x, _ in registers) / len(registers)
        port_y = sum(y for _, y in registers) / len(registers)
        near = [group for group, (gx, gy) in group_centres.items()
                if abs(gx - port_x) + abs(gy - port_y) <= REGISTER_PORT_REACH_UM]
        capacity = Counter(groups[group][name][0] for group in near for name in groups[group])
        needed = Counter(demand)
        needed["buf"] += CHANGE_BUFFERS
        needed["flop"] += CHANGE_FLOPS
        short = [f"{kind} {capacity[kind]} of {count}" for kind, count in sorted(needed.items()) if capacity[kind] < count]
        held = ", ".join(f"{kind} {capacity[kind]}/{count}" for kind, count in sorted(needed.items()))
        report(not short, "register port",
               f"{len(near)} groups within {REGISTER_PORT_REACH_UM:g} um of the centroid of {len(registers)} registers "
               f"at ({port_x:.2f}, {port_y:.2f}) hold, of what the change needs, {held}"
               + (f"; short of {', '.join(short)}" if short else ""))

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
