#!/usr/bin/env python3
import json
import os
import random
import re
import sys

import netlist

# the specification's scan structure
CHAIN_COUNT = 24
MAX_CHAIN_LENGTH = 700

PATTERN_CYCLES = 256
MARGIN_CYCLES = 8

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SHIFT_LINE = re.compile(r"^SHIFT (\d+) ([01xXzZ]{24}) ([01xXzZ]{24})$")


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} scan shift: {message}")
    sys.exit(0 if passed else 1)


def is_scan_flop(directions, cell):
    pins = directions.get(cell, {})
    return "SI" in pins and "SE" in pins


# scan inputs and scan_out ports that a net reaches through buffers and inverters, with the inversions on the way
def scan_targets(connectivity, net, inverted, seen):
    targets = []
    for instance_name, pin in connectivity.net_loads(net):
        if instance_name is None:
            if pin.startswith("scan_out["):
                targets.append(("port", pin, inverted))
            continue
        if instance_name in seen:
            continue
        cell = connectivity.netlist.instances[instance_name].cell
        if BUFFER.match(cell) or INVERTER.match(cell):
            seen.add(instance_name)
            for _, output in connectivity.output_nets(instance_name):
                targets.extend(scan_targets(connectivity, output, inverted ^ bool(INVERTER.match(cell)), seen))
        elif pin == "SI" and is_scan_flop(connectivity.directions, cell):
            targets.append(("flop", instance_name, inverted))
    return targets


def trace_chain(connectivity, index):
    net = f"scan_in[{index}]"
    if net not in connectivity.netlist.ports:
        return {"broken": f"the netlist has no port {net}", "flops": []}

    flops = []
    inverted = False
    on_chain = set()
    while True:
        targets = scan_targets(connectivity, net, False, set())
        if not targets:
            place = f"after {flops[-1]}" if flops else "at its scan input"
            return {"broken": f"ends {place}, after {len(flops)} flops", "flops": flops}
        if len(targets) > 1:
            names = ", ".join(name for _, name, _ in targets[:3])
            return {"broken": f"forks after {len(flops)} flops, to {names}", "flops": flops}

        kind, name, path_inverted = targets[0]
        inverted ^= path_inverted
        if kind == "port":
            if name != f"scan_out[{index}]":
                return {"broken": f"reaches {name} after {len(flops)} flops", "flops": flops}
            return {"flops": flops, "inverted": inverted}

        if name in on_chain:
            return {"broken": f"loops back to {name}", "flops": flops}
        on_chain.add(name)
        flops.append(name)
        instance = connectivity.netlist.instances[name]
        if "QN" not in instance.pins or instance.pins["QN"] is None:
            return {"broken": f"ends at {name}, whose QN is open", "flops": flops}
        # The scan flops have only QN, so each stage inverts.
        inverted = not inverted
        net = instance.pins["QN"]


def prepare(netlist_path, folder, lef_paths):
    design = netlist.read(netlist_path)
    directions, _ = netlist.read_pin_directions(lef_paths)
    connectivity = netlist.Connectivity(design, directions)

    scan_flops = [name for name, instance in design.instances.items() if is_scan_flop(directions, instance.cell)]
    plain_flops = [name for name, instance in design.instances.items()
                   if SEQUENTIAL.match(instance.cell) and not is_scan_flop(directions, instance.cell)]
    chains = [trace_chain(connectivity, index) for index in range(CHAIN_COUNT)]

    traced = [len(chain["flops"]) for chain in chains if "broken" not in chain]
    bound = max([MAX_CHAIN_LENGTH] + traced)
    flush = bound + MARGIN_CYCLES
    cycles = 2 * flush + PATTERN_CYCLES

    # Zeros flush every chain, a random block follows, and zeros push it out again.
    draw = random.Random(1)
    words = [0] * flush + [draw.getrandbits(CHAIN_COUNT) for _ in range(PATTERN_CYCLES)] + [0] * flush

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "pattern.hex"), "w") as pattern:
        pattern.writelines(f"{word:06x}\n" for word in words)
    with open(os.path.join(folder, "run.f"), "w") as run:
        run.write(f"+pattern={os.path.join(folder, 'pattern.hex')}\n+cycles={cycles}\n")
    with open(os.path.join(folder, "chains.json"), "w") as record:
        json.dump({"scan_flops": len(scan_flops), "plain_flops": plain_flops, "chains": chains,
                   "pattern": [flush, flush + PATTERN_CYCLES], "cycles": cycles}, record, indent=1)
    print(f"scan shift: {len(scan_flops)} scan flops, {len(chains)} chains traced, {cycles} shift cycles")


def read_shift_log(path, cycles):
    rows = {}
    ended = False
    with open(path) as log:
        for line in log:
            line = line.strip()
            match = SHIFT_LINE.match(line)
            if match:
                rows[int(match.group(1))] = (match.group(2).lower(), match.group(3).lower())
            elif line == f"SHIFT END {cycles}":
                ended = True
    if not ended or sorted(rows) != list(range(cycles)):
        raise ValueError(f"the log holds {len(rows)} of {cycles} shift cycles{'' if ended else ' and no end line'}")
    return [rows[cycle] for cycle in range(cycles)]


def bit(word, index):
    digit = word[len(word) - 1 - index]
    return int(digit) if digit in "01" else None


# The delay and polarity at which the random block comes out of one chain, if it comes out whole.
def measured_length(inputs, outputs, pattern):
    first, last = pattern
    observed = "".join("x" if value is None else str(value) for value in outputs)
    block = "".join(str(value) for value in inputs[first:last])
    for inverted in (False, True):
        wanted = block.translate(str.maketrans("01", "10")) if inverted else block
        position = observed.find(wanted, first)
        if position >= 0:
            return position - first + 1, inverted
    return None, None


def judge(folder, log_path, status):
    try:
        with open(os.path.join(folder, "chains.json")) as record:
            traced = json.load(record)
        rows = read_shift_log(log_path, traced["cycles"])
    except (OSError, ValueError, KeyError) as error:
        finish(False, f"cannot read the run ({error})")

    failures = []
    lengths = []
    for index, chain in enumerate(traced["chains"]):
        inputs = [bit(row[0], index) for row in rows]
        outputs = [bit(row[1], index) for row in rows]
        length, inverted = measured_length(inputs, outputs, traced["pattern"])
        arrival = f"pattern arrives after {length} shifts{', inverted' if inverted else ''}" if length else \
            "pattern never arrives whole"

        if "broken" in chain:
            failures.append(f"chain {index}: {chain['broken']} in the netlist; {arrival}")
            continue

        expected = len(chain["flops"])
        lengths.append(expected)
        unknown = sum(1 for cycle in range(expected - 1, len(rows)) if outputs[cycle] is None)
        mismatches = sum(1 for cycle in range(expected - 1, len(rows))
                         if outputs[cycle] is not None
                         and outputs[cycle] != inputs[cycle - expected + 1] ^ int(chain["inverted"]))
        print(f"chain {index}: {expected} flops, {'inverting' if chain['inverted'] else 'not inverting'}; {arrival}; "
              f"{mismatches} wrong and {unknown} unknown bits at scan_out")
        if length != expected or inverted != chain["inverted"] or mismatches or unknown:
            failures.append(f"chain {index}: {expected} flops in the netlist, {arrival}")
        if expected > MAX_CHAIN_LENGTH:
            failures.append(f"chain {index}: {expected} flops, more than {MAX_CHAIN_LENGTH}")

    on_chains = sum(len(chain["flops"]) for chain in traced["chains"])
    if on_chains != traced["scan_flops"]:
        failures.append(f"{on_chains} of {traced['scan_flops']} scan flops lie on a chain")
    if traced["plain_flops"]:
        failures.append(f"{len(traced['plain_flops'])} flops have no scan input, such as {traced['plain_flops'][0]}")
    if status != "0":
        failures.append(f"the simulation exited with status {status}{' (time-out)' if status == '124' else ''}")

    for failure in failures[:30]:
        print(failure)
    if failures:
        finish(False, f"{len(failures)} faults, {len(lengths)} of {len(traced['chains'])} chains whole")
    finish(True, f"{len(lengths)} chains, {on_chains} flops, {min(lengths)} to {max(lengths)} a chain, "
                 f"every pattern intact after its length")


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "prepare":
        try:
            prepare(sys.argv[2], sys.argv[3], sys.argv[4:])
        except (OSError, netlist.NetlistError) as error:
            finish(False, f"cannot trace the chains ({error})")
    elif len(sys.argv) == 5 and sys.argv[1] == "judge":
        judge(*sys.argv[2:])
    else:
        finish(False, "usage: check_scan_shift.py prepare NETLIST FOLDER LEF... | judge FOLDER LOG EXIT_STATUS")


if __name__ == "__main__":
    main()
