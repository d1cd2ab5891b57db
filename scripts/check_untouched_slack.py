#!/usr/bin/env python3
# usage: check_untouched_slack.py BASE.def FINAL.def CHANGE_LIST SESSIONS [--table FILE] LEF...
# SESSIONS holds base_setup, base_hold, setup, hold, setup_held and hold_held (.txt) of scripts/endpoint_slack.tcl.
import argparse
import math
import os
import sys
from collections import defaultdict

import change_list
from check_spare_cells import ReadError, plain, read_def, read_lefs

LIMIT_PS = 1.0


def fail(message):
    print(f"FAIL untouched slack: {message}")
    sys.exit(1)


# endpoint and driver slack of one session, {("pin", inst, pin) or ("port", name): ps} and {net: [(driver, ps)]},
# and the register that the port budgets refer to, with its late and early clock arrival
def read_slack(path):
    endpoints = {}
    drivers = defaultdict(list)
    unit = None
    reference = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if line.startswith("#"):
                if len(words) > 2 and words[1] in ("slack_max", "slack_min"):
                    unit = words[2]
                elif len(words) == 5 and words[1] == "reference":
                    reference = (plain(words[2]), float(words[3]), float(words[4]))
                continue
            try:
                if words[0] == "pin" and len(words) == 4:
                    endpoints[("pin", plain(words[1]), words[2])] = float(words[3])
                elif words[0] == "port" and len(words) == 3:
                    endpoints[("port", plain(words[1]))] = float(words[2])
                elif words[0] == "driver" and len(words) == 5:
                    drivers[plain(words[1])].append((f"{plain(words[2])}/{words[3]}", float(words[4])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {number}: unparsed line '{line.strip()[:80]}'")
    if unit != "ps":
        fail(f"{path} does not give its slack in ps")
    if not endpoints:
        fail(f"{path} holds no endpoint")
    return endpoints, drivers, reference


def label(key):
    return f"{key[1]}/{key[2]}" if key[0] == "pin" else key[1]


def show(value):
    if math.isnan(value):
        return "-"
    return "inf" if math.isinf(value) else f"{value:+.1f}"


# Endpoints whose timing the change can reach: the combinational fan-out of each edited net, and every endpoint of a
# cell reached at a pin that is no endpoint (a register at its clock), whose outputs are followed too.
def reached(def_path, edited, endpoints, masters):
    try:
        _, components, nets = read_def(def_path)
    except (OSError, ValueError, IndexError, ReadError) as error:
        fail(f"cannot read {def_path} ({error})")
    missing = sorted({component["master"] for component in components.values()} - set(masters))
    if missing:
        fail(f"no LEF for {', '.join(missing[:5])}")
    net_of = {}
    pins_of = {}
    for net, connections in nets:
        pins_of[net] = connections
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    inst_endpoints = defaultdict(list)
    for key in endpoints:
        if key[0] == "pin":
            inst_endpoints[key[1]].append(key)

    found = set()
    seen_nets = set()
    seen_cells = set()
    queue = [net for net in edited if net in pins_of]
    while queue:
        net = queue.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for instance, pin in pins_of[net]:
            if instance == "PIN":
                if ("port", pin) in endpoints:
                    found.add(("port", pin))
                continue
            if instance not in components:
                fail(f"{def_path}: net {net} reaches {instance}, which is no component")
            directions = masters[components[instance]["master"]]["pins"]
            if directions.get(pin) == "OUTPUT":
                continue
            if ("pin", instance, pin) in endpoints:
                found.add(("pin", instance, pin))
                continue
            if instance in seen_cells:
                continue
            seen_cells.add(instance)
            found.update(inst_endpoints.get(instance, []))
            for other, direction in directions.items():
                if direction == "OUTPUT" and (instance, other) in net_of:
                    queue.append(net_of[(instance, other)])
    return found, {net for net in edited if net in pins_of}


# endpoints outside the change whose slack moved by more than the limit: (compared, worst, [(change, key, text)])
def compare(base, new, through):
    compared = 0
    worst = (0.0, None)
    over = []
    for key in sorted(set(base) | set(new)):
        if key in through:
            continue
        if key not in base or key not in new:
            over.append((math.inf, key, f"an endpoint only in {'release 1.2' if key in base else 'release 1.3'}"))
            continue
        compared += 1
        before, after = base[key], new[key]
        if math.isinf(before) and math.isinf(after):
            continue
        change = abs(after - before) if not (math.isinf(before) or math.isinf(after)) else math.inf
        if change > worst[0]:
            worst = (change, key)
        if change > LIMIT_PS:
            over.append((change, key, f"{show(before)} ps before, {show(after)} ps after"))
    return compared, worst, sorted(over, key=lambda item: -item[0])


def main():
    parser = argparse.ArgumentParser()
    for name in ("base_def", "final_def", "change_list", "sessions"):
        parser.add_argument(name)
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--table", help="every endpoint through the change, before and after")
    options = parser.parse_args()

    try:
        cells, edited = change_list.read(options.change_list)
        masters = read_lefs(options.lefs)
    except (OSError, change_list.ChangeListError, ReadError) as error:
        fail(f"cannot read the inputs ({error})")
    slack = {}
    for name in ("base_setup", "base_hold", "setup", "hold", "setup_held", "hold_held"):
        try:
            slack[name] = read_slack(os.path.join(options.sessions, f"{name}.txt"))
        except OSError as error:
            fail(f"cannot read a session ({error})")
    keys = set()
    for endpoints, _, _ in slack.values():
        keys |= set(endpoints)

    # endpoints through the change, in either layout, and on the spare cells taken
    base_reach, base_nets = reached(options.base_def, edited, keys, masters)
    new_reach, new_nets = reached(options.final_def, edited, keys, masters)
    unknown = sorted(set(edited) - base_nets - new_nets)
    if unknown:
        fail(f"{len(unknown)} edited nets are in neither DEF, such as {', '.join(unknown[:3])}")
    through = base_reach | new_reach | {key for key in keys if key[0] == "pin" and key[1] in cells}
    print(f"change: {len(edited)} edited nets ({len(edited) - len(base_nets)} new), {len(cells)} spare cells taken; "
          f"{len(through)} of {len(keys)} endpoints lie behind them")

    # The constraints measure port paths from the register nearest the mean clock arrival, which the change can
    # replace by another. Release 1.3 is judged with release 1.2's register, and shown with its own as well.
    failures = 0
    for check, base_name, name in (("setup at SS", "base_setup", "setup"), ("hold at FF", "base_hold", "hold")):
        base, _, base_reference = slack[base_name]
        new, _, reference = slack[name]
        held, _, held_reference = slack[f"{name}_held"]
        if base_reference and held_reference and base_reference[0] != held_reference[0]:
            fail(f"{name}_held.txt refers its port budgets to {held_reference[0]}, not to {base_reference[0]}")
        compared, worst, over = compare(base, held, through)
        failures += bool(over)
        where = f" at {label(worst[1])}" if worst[1] else ""
        print(f"{'FAIL' if over else 'PASS'} untouched slack, {check}: {compared} endpoints outside the change, "
              f"largest change {worst[0]:.3f} ps{where}, {len(over)} over {LIMIT_PS:g} ps")
        for change, key, text in over[:20]:
            print(f"  {label(key)}: {text}")
        if base_reference and reference and base_reference[0] != reference[0]:
            index = 1 if check.startswith("setup") else 2
            _, worst, over = compare(base, new, through)
            ports = sum(1 for _, key, _ in over if key[0] == "port")
            print(f"  note: the constraints refer release 1.3's port budgets to {reference[0]}, release 1.2's to "
                  f"{base_reference[0]}, {reference[index] - base_reference[index]:+.3f} ps of clock arrival apart; "
                  f"so measured, {len(over)} endpoints outside the change ({ports} of them ports) move by more than "
                  f"{LIMIT_PS:g} ps, at most {worst[0]:.3f} ps at {label(worst[1])}")

    # endpoints through the change, worst after the change first, as the constraints measure each layout
    print("endpoints through the change (slack in ps, release 1.2 then 1.3):")
    table = []
    for check, base_name, name in (("setup", "base_setup", "setup"), ("hold", "base_hold", "hold")):
        base, new = slack[base_name][0], slack[name][0]
        rows = sorted(((label(key), base.get(key, math.nan), new.get(key, math.nan)) for key in through),
                      key=lambda row: (math.isnan(row[2]) or math.isinf(row[2]), row[2], row[0]))
        table += [(check, *row) for row in rows]
        timed = [row for row in rows if not math.isnan(row[2]) and not math.isinf(row[2])]
        print(f"  {check}: {len(rows)} endpoints, {len(timed)} timed")
        for endpoint, before, after in timed[:10]:
            print(f"    {endpoint}: {show(before)} -> {show(after)}")
    if options.table:
        with open(options.table, "w") as output:
            output.write("# check endpoint release_1.2_ps release_1.3_ps\n")
            for check, endpoint, before, after in table:
                output.write(f"{check} {endpoint} {before} {after}\n")

    # release 1.2 nets that the change taps, each at its driver
    # Tie nets of the spare groups are edited too but drive no timed pin, so they are left out.
    tapped = sorted(net for net in base_nets if not net.startswith("spare_g"))
    print(f"tapped nets of release 1.2: {len(tapped)}")
    print(f"  {'net':40} {'driver':44} {'setup before':>12} {'after':>8} {'hold before':>12} {'after':>8}")
    sides = [slack[name][1] for name in ("base_setup", "setup", "base_hold", "hold")]
    for net in tapped:
        drivers = sorted({driver for side in sides for driver, _ in side.get(net, [])})
        if not drivers:
            print(f"  {net:40} {'(no driver)':44}")
        for driver in drivers:
            figures = [dict(side.get(net, [])).get(driver, math.nan) for side in sides]
            print(f"  {net:40} {driver:44} " + " ".join(f"{show(value):>{width}}" for value, width in zip(figures, (12, 8, 12, 8))))

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{error.__class__.__name__}: {error}")
