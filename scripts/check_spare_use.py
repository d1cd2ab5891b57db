#!/usr/bin/env python3
# usage: check_spare_use.py FINAL.def CHANGE_LIST LEF...
import re
import sys
from collections import Counter, defaultdict

import change_list
from check_spare_cells import (COVERAGE_LIMIT_UM, FLOP_TIED_PINS, GROUP_CONTENTS, PHYSICAL_ONLY, REGISTER_PORT_PREFIX,
                               REGISTER_PORT_REACH_UM, SPARE_NAME, TIE_MASTER, TIE_OUTPUT, ReadError, centre, read_def,
                               read_lefs)

TYPES = [kind for kind, _, _ in GROUP_CONTENTS]

failures = 0


def report(passed, item, message):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {item}: {message}")


def main():
    if len(sys.argv) < 4:
        print("usage: check_spare_use.py FINAL.def CHANGE_LIST LEF...")
        sys.exit(1)
    try:
        masters = read_lefs(sys.argv[3:])
        units, components, nets = read_def(sys.argv[1])
        listed, edited = change_list.read(sys.argv[2])
    except (OSError, ValueError, IndexError, ReadError, change_list.ChangeListError) as error:
        print(f"FAIL spare use: cannot read the inputs ({error})")
        sys.exit(1)
    missing = sorted({component["master"] for component in components.values()} - set(masters))
    if missing:
        print(f"FAIL spare use: no LEF for {', '.join(missing[:5])}")
        sys.exit(1)

    pins_of = defaultdict(dict)
    net_pins = {}
    for net, connections in nets:
        net_pins[net] = connections
        for instance, pin in connections:
            pins_of[instance][pin] = net

    # spare cells by group, and the logic cells, used spares among them
    groups = defaultdict(dict)
    logic = []
    for name, component in components.items():
        master = component["master"]
        if masters[master]["class"] == "BLOCK" or PHYSICAL_ONLY.match(master):
            continue
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))][name] = "tie" if match.group(2) else match.group(3)
        elif not name.startswith("spare_"):
            logic.append(name)
    if not groups:
        print("FAIL spare use: the layout has no spare groups")
        sys.exit(1)

    faults = []
    for group, members in groups.items():
        expected = {f"spare_g{group}_tie": TIE_MASTER}
        for kind, count, pattern in GROUP_CONTENTS:
            expected.update({f"spare_g{group}_{kind}_{index}": pattern for index in range(count)})
        for name in sorted(set(expected) ^ set(members)):
            faults.append(f"{name} {'missing' if name in expected else 'is not part of a group'}")
        for name in sorted(set(expected) & set(members)):
            if not re.fullmatch(expected[name], components[name]["master"]) or components[name]["status"] != "FIXED":
                faults.append(f"{name} is {components[name]['status']} {components[name]['master']}, "
                              f"not FIXED {expected[name]}")

    def loads(net, name):
        return [(instance, pin) for instance, pin in net_pins.get(net, []) if instance != name]

    def driven_elsewhere(net, name):
        for instance, pin in net_pins.get(net, []):
            if instance == "PIN" or (instance != name and instance in components and
                                     masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT"):
                return True
        return False

    # each spare cell: unused with its tie-offs and open outputs, or taken as the change list says
    spare_kind = {name: kind for members in groups.values() for name, kind in members.items()}
    used = {}
    for group, members in sorted(groups.items()):
        tie_net = pins_of[f"spare_g{group}_tie"].get(TIE_OUTPUT)
        if tie_net is None:
            faults.append(f"spare_g{group}_tie drives no net")
        tied = {(f"spare_g{group}_tie", TIE_OUTPUT)}
        for name, kind in sorted(members.items()):
            if kind == "tie":
                continue
            pins = masters[components[name]["master"]]["pins"]
            taken = name in listed
            for pin, direction in sorted(pins.items()):
                net = pins_of[name].get(pin)
                if kind == "flop" and pin == "CLK":
                    if net is None or not driven_elsewhere(net, name):
                        faults.append(f"{name} CLK is on {net or 'no net'}, which no clock drives")
                elif direction == "INPUT" and (kind != "flop" or pin in FLOP_TIED_PINS):
                    if net is not None and net == tie_net:
                        tied.add((name, pin))
                    elif not taken:
                        faults.append(f"{name} {pin} is on {net or 'no net'}, not on the tie net {tie_net}, "
                                      "and the change list does not take the cell")
                    elif net is None:
                        faults.append(f"{name} {pin} is on no net, neither on the change's nor on its tie net")
                elif direction == "OUTPUT" and net is not None and loads(net, name) and not taken:
                    faults.append(f"{name} {pin} drives {net} ({len(loads(net, name))} pins), and the change list "
                                  "does not take the cell")
            if taken:
                used[name] = kind
        if tie_net is not None:
            others = [f"{instance} {pin}" for instance, pin in net_pins.get(tie_net, []) if (instance, pin) not in tied]
            if others:
                faults.append(f"the tie net {tie_net} also reaches {', '.join(others[:3])}")

    # the change list against the layout
    for name, (master, listed_pins) in sorted(listed.items()):
        if spare_kind.get(name, "tie") == "tie":
            faults.append(f"the change list takes {name}, which is no spare gate or flop of a group")
            continue
        if components[name]["master"] != master:
            faults.append(f"the change list gives {name} as {master}, the layout as {components[name]['master']}")
        connected = dict(pins_of[name])
        for pin in sorted(set(listed_pins) | set(connected)):
            if listed_pins.get(pin) != connected.get(pin):
                faults.append(f"{name} {pin} is on {connected.get(pin) or 'no net'} in the layout, on "
                              f"{listed_pins.get(pin) or 'no net'} in the change list")
        outputs = [pin for pin, direction in masters[master]["pins"].items() if direction == "OUTPUT"]
        if not any(connected.get(pin) and loads(connected[pin], name) for pin in outputs):
            faults.append(f"the change list takes {name}, whose outputs drive nothing")
    if faults:
        report(False, "spare use", f"{len(faults)} faults in the spare cells, of which the change list takes {len(used)}")
    else:
        report(True, "spare use", f"{len(used)} spare cells taken, each wired as the change list gives it with its other "
               "inputs on the tie net; every other spare cell keeps its tie-offs and open outputs")
    for fault in faults[:20]:
        print(f"  {fault}")

    # what is left, overall and at the register port
    group_centres = {}
    for group, members in groups.items():
        points = [centre(components[name], masters, units) for name in members]
        group_centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    registers = [centre(components[name], masters, units) for name in logic if name.startswith(REGISTER_PORT_PREFIX)
                 and {"CLK", "D"} <= set(masters[components[name]["master"]]["pins"])]
    if not registers:
        report(False, "register port", f"no registers named {REGISTER_PORT_PREFIX}*")
        sys.exit(1)
    port = (sum(x for x, _ in registers) / len(registers), sum(y for _, y in registers) / len(registers))
    near = {group for group, (x, y) in group_centres.items() if abs(x - port[0]) + abs(y - port[1]) <= REGISTER_PORT_REACH_UM}
    print(f"register port: centroid of {len(registers)} registers at ({port[0]:.2f}, {port[1]:.2f}), "
          f"{len(near)} groups within {REGISTER_PORT_REACH_UM:g} um")
    print(f"  {'type':6} {'used':>5} {'left':>5} {'used near':>10} {'left near':>10}")
    left_in = defaultdict(set)
    for kind in TYPES:
        counts = Counter()
        for group, members in groups.items():
            for name, member_kind in members.items():
                if member_kind != kind:
                    continue
                state = "used" if name in used else "left"
                counts[state] += 1
                if group in near:
                    counts[state + " near"] += 1
                if state == "left":
                    left_in[kind].add(group)
        print(f"  {kind:6} {counts['used']:5} {counts['left']:5} {counts['used near']:10} {counts['left near']:10}")

    # coverage of each type by the groups that still hold one, at every logic cell, used spares included
    points = [centre(components[name], masters, units) for name in logic + sorted(used)]
    worst_type = []
    for kind in TYPES:
        if not left_in[kind]:
            worst_type.append((float("inf"), kind, None))
            continue
        worst = max(min(abs(x - group_centres[group][0]) + abs(y - group_centres[group][1]) for group in left_in[kind])
                    for x, y in points)
        worst_type.append((worst, kind, len(left_in[kind])))
    worst = max(worst_type)
    report(worst[0] <= COVERAGE_LIMIT_UM, "coverage",
           f"every logic cell within {worst[0]:.2f} um (x plus y) of a group that still holds each type, "
           f"limit {COVERAGE_LIMIT_UM:g} um; by type " +
           ", ".join(f"{kind} {value:.2f} um in {groups_left} groups" if groups_left else f"{kind} none left"
                     for value, kind, groups_left in worst_type))

    print(f"change list: {len(listed)} cells, {len(edited)} nets edited")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL spare use: {error.__class__.__name__}: {error}")
        sys.exit(1)
