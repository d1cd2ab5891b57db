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
# A lockup latch on a shift path is transparent while the clock is low, so the bit passes half a period after
# its launch and takes no shift of its own.
LOCKUP_LATCH = re.compile(r"^DLL")
SHIFT_LINE = re.compile(r"^SHIFT (\d+) ([01xXzZ]{24}) ([01xXzZ]{24})$")


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} scan shift: {message}")
    sys.exit(0 if passed else 1)


def is_scan_flop(directions, cell):
    pins = directions.get(cell, {})
    return "SI" in pins and "SE" in pins


# Spare flops are scan flops that sit in no chain.
def is_spare(name):
    return name.startswith("spare_")


# A spare flop that a metal change has taken leaves its tie net and is a scan flop like any other.
def is_unused_spare(name, instance):
    return is_spare(name) and re.match(r"^spare_g\d+_tie_net$", instance.pins.get("SI") or "") is not None


# scan inputs and scan_out ports that a net reaches through buffers, inverters and lockup latches, with the
# inversions on the way and the latches passed
def scan_targets(connectivity, net, inverted, seen, latches=()):
    targets = []
    for instance_name, pin in connectivity.net_loads(net):
        if instance_name is None:
            if pin.startswith("scan_out["):
                targets.append(("port", pin, inverted, latches))
            continue
        if instance_name in seen:
            continue
        cell = connectivity.netlist.instances[instance_name].cell
        if BUFFER.match(cell) or INVERTER.match(cell) or (LOCKUP_LATCH.match(cell) and pin == "D"):
            seen.add(instance_name)
            passed = latches + (instance_name,) if LOCKUP_LATCH.match(cell) else latches
            for _, output in connectivity.output_nets(instance_name):
                targets.extend(scan_targets(connectivity, output, inverted ^ bool(INVERTER.match(cell)), seen, passed))
        elif pin == "SI" and is_scan_flop(connectivity.directions, cell):
            targets.append(("flop", instance_name, inverted, latches))
    return targets


def trace_chain(connectivity, index):
    net = f"scan_in[{index}]"
    if net not in connectivity.netlist.ports:
        return {"broken": f"the netlist has no port {net}", "flops": []}

    flops = []
    lockups = []
    # the inversions on the wires into each flop's scan input and, last, into scan_out
    paths = []
    inverted = False
    on_chain = set()
    while True:
        targets = scan_targets(connectivity, net, False, set())
        if not targets:
            place = f"after {flops[-1]}" if flops else "at its scan input"
            return {"broken": f"ends {place}, after {len(flops)} flops", "flops": flops, "lockups": lockups}
        if len(targets) > 1:
            names = ", ".join(target[1] for target in targets[:3])
            return {"broken": f"forks after {len(flops)} flops, to {names}", "flops": flops, "lockups": lockups}

        kind, name, path_inverted, latches = targets[0]
        inverted ^= path_inverted
        paths.append(path_inverted)
        lockups.extend(latches)
        if kind == "port":
            if name != f"scan_out[{index}]":
                return {"broken": f"reaches {name} after {len(flops)} flops", "flops": flops, "lockups": lockups}
            return {"flops": flops, "inverted": inverted, "paths": paths, "lockups": lockups}

        if name in on_chain:
            return {"broken": f"loops back to {name}", "flops": flops, "lockups": lockups}
        on_chain.add(name)
        flops.append(name)
        instance = connectivity.netlist.instances[name]
        if "QN" not in instance.pins or instance.pins["QN"] is None:
            return {"broken": f"ends at {name}, whose QN is open", "flops": flops, "lockups": lockups}
        # The scan flops have only QN, so each stage inverts.
        inverted = not inverted
        net = instance.pins["QN"]


def prepare(netlist_path, folder, lef_paths):
    design = netlist.read(netlist_path)
    directions, _ = netlist.read_pin_directions(lef_paths)
    connectivity = netlist.Connectivity(design, directions)

    scan_flops = [name for name, instance in design.instances.items()
                  if is_scan_flop(directions, instance.cell) and not is_unused_spare(name, instance)]
    spare_flops = [name for name, instance in design.instances.items()
                   if is_scan_flop(directions, instance.cell) and is_unused_spare(name, instance)]
    chains = [trace_chain(connectivity, index) for index in range(CHAIN_COUNT)]
    lockups = {name for chain in chains for name in chain["lockups"]}
    plain_flops = [name for name, instance in design.instances.items()
                   if SEQUENTIAL.match(instance.cell) and not is_scan_flop(directions, instance.cell)
                   and name not in lockups]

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
        json.dump({"scan_flops": len(scan_flops), "spare_flops": len(spare_flops), "unused_spares": spare_flops,
                   "plain_flops": plain_flops,
                   "chains": chains, "pattern": [flush, flush + PATTERN_CYCLES], "cycles": cycles}, record, indent=1)
    print(f"scan shift: {len(scan_flops)} scan flops and {len(spare_flops)} spare flops, {len(chains)} chains traced, "
          f"{len(lockups)} lockup latches, {cycles} shift cycles")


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
        print(f"chain {index}: {expected} flops, {len(chain['lockups'])} lockup latches, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}; {arrival}; "
              f"{mismatches} wrong and {unknown} unknown bits at scan_out")
        if length != expected or inverted != chain["inverted"] or mismatches or unknown:
            failures.append(f"chain {index}: {expected} flops in the netlist, {arrival}")
        if expected > MAX_CHAIN_LENGTH:
            failures.append(f"chain {index}: {expected} flops, more than {MAX_CHAIN_LENGTH}")

    on_chains = sum(len(chain["flops"]) for chain in traced["chains"])
    unused = set(traced["unused_spares"])
    spares_on_chains = [name for chain in traced["chains"] for name in chain["flops"] if name in unused]
    if spares_on_chains:
        failures.append(f"{len(spares_on_chains)} spare flops lie on a chain, such as {spares_on_chains[0]}")
    if on_chains - len(spares_on_chains) != traced["scan_flops"]:
        failures.append(f"{on_chains - len(spares_on_chains)} of {traced['scan_flops']} scan flops lie on a chain")
    if traced["plain_flops"]:
        failures.append(f"{len(traced['plain_flops'])} flops have no scan input, such as {traced['plain_flops'][0]}")
    if status != "0":
        failures.append(f"the simulation exited with status {status}{' (time-out)' if status == '124' else ''}")

    for failure in failures[:30]:
        print(failure)
    if failures:
        finish(False, f"{len(failures)} faults, {len(lengths)} of {len(traced['chains'])} chains whole")
    lockups = sum(len(chain["lockups"]) for chain in traced["chains"])
    finish(True, f"{len(lengths)} chains, {on_chains} flops, {min(lengths)} to {max(lengths)} a chain, {lockups} lockup "
                 f"latches, {traced['spare_flops']} spare flops outside, every pattern intact after its length")


# The scan chain description of the hand-off, read strictly: a line that fits no rule makes it unreadable.
def read_description(path):
    chains = []
    chain = None
    header = {}
    with open(path) as description:
        for number, line in enumerate(description, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if chain is None and words[0] == "design" and len(words) == 2:
                header["design"] = words[1]
            elif chain is None and words[0] == "chains" and len(words) == 4 and words[2] == "flops":
                header["chains"], header["flops"] = int(words[1]), int(words[3])
            elif chain is None and words[0] == "chain" and len(words) == 6:
                chain = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3], "length": int(words[4]),
                         "inversion": int(words[5]), "flops": []}
            elif chain is not None and words == ["end", str(chain["index"])]:
                if len(chain["flops"]) != chain["length"]:
                    raise ValueError(f"chain {chain['index']} lists {len(chain['flops'])} flops and gives a length of "
                                     f"{chain['length']}")
                chains.append(chain)
                chain = None
            elif chain is not None and len(words) == 4 and words[0] == str(len(chain["flops"]) + 1) \
                    and words[2] in ("0", "1") and words[3] in ("0", "1"):
                if int(words[2]) ^ int(words[3]) != chain["inversion"]:
                    raise ValueError(f"line {number}: the inversions of {words[1]} do not add up to that of chain "
                                     f"{chain['index']}")
                chain["flops"].append({"instance": words[1], "load": int(words[2]), "unload": int(words[3])})
            else:
                raise ValueError(f"line {number} of {path} is not understood: {line.strip()}")
    if chain is not None:
        raise ValueError(f"chain {chain['index']} has no end line")
    if header.get("chains") != len(chains) or header.get("flops") != sum(len(chain["flops"]) for chain in chains):
        raise ValueError(f"the header of {path} does not give the number of chains and flops that it lists")
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))):
        raise ValueError(f"the chains of {path} are not numbered from 0 without gaps")
    return {"design": header.get("design"), "chains": chains}


def compare(folder, log_path, description_path):
    try:
        with open(os.path.join(folder, "chains.json")) as record:
            traced = json.load(record)
        rows = read_shift_log(log_path, traced["cycles"])
        described = read_description(description_path)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan chain description: cannot compare ({error})")
        sys.exit(1)

    failures = []
    if len(described["chains"]) != len(traced["chains"]):
        failures.append(f"the description has {len(described['chains'])} chains, the netlist {len(traced['chains'])}")
    for chain in described["chains"]:
        index = chain["index"]
        ports = [re.fullmatch(rf"{name}\[(\d+)\]", chain[name]) for name in ("scan_in", "scan_out")]
        if None in ports or max(int(port.group(1)) for port in ports) >= CHAIN_COUNT:
            failures.append(f"chain {index}: ports {chain['scan_in']} and {chain['scan_out']} are no scan ports")
            continue
        bit_in, bit_out = (int(port.group(1)) for port in ports)
        inputs = [bit(row[0], bit_in) for row in rows]
        outputs = [bit(row[1], bit_out) for row in rows]
        length, inverted = measured_length(inputs, outputs, traced["pattern"])
        arrival = f"the pattern arrives after {length} shifts{', inverted' if inverted else ''}" if length else \
            "the pattern never arrives whole"
        given = f"{chain['length']} flops{', inverting' if chain['inversion'] else ''}"
        print(f"chain {index}: {chain['scan_in']} to {chain['scan_out']}, {given}; {arrival}")
        if length != chain["length"] or inverted != bool(chain["inversion"]):
            failures.append(f"chain {index}: the description gives {given} from {chain['scan_in']} to "
                            f"{chain['scan_out']}, and in the simulation {arrival}")
        netlist_chain = traced["chains"][index] if index < len(traced["chains"]) else {"flops": []}
        names = [flop["instance"] for flop in chain["flops"]]
        if names != netlist_chain["flops"]:
            position = next((number for number, (one, other) in enumerate(zip(names, netlist_chain["flops"]), 1)
                             if one != other), min(len(names), len(netlist_chain["flops"])) + 1)
            failures.append(f"chain {index}: the flops differ from the netlist's chain from position {position}")

    for failure in failures[:30]:
        print(failure)
    flops = sum(chain["length"] for chain in described["chains"])
    if failures:
        print(f"FAIL scan chain description: {len(failures)} fault{'' if len(failures) == 1 else 's'}")
        sys.exit(1)
    print(f"PASS scan chain description: {len(described['chains'])} chains, {flops} flops, ports, lengths and "
          f"inversions as the simulation observed them")


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "prepare":
        try:
            prepare(sys.argv[2], sys.argv[3], sys.argv[4:])
        except (OSError, netlist.NetlistError) as error:
            finish(False, f"cannot trace the chains ({error})")
    elif len(sys.argv) == 5 and sys.argv[1] == "judge":
        judge(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    else:
        finish(False, "usage: check_scan_shift.py prepare NETLIST FOLDER LEF... | judge FOLDER LOG EXIT_STATUS | "
                      "compare FOLDER LOG DESCRIPTION")


if __name__ == "__main__":
    main()
