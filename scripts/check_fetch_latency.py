#!/usr/bin/env python3
import json
import os
import re
import sys

import netlist

# the specification's fetch path: address issue at edge 0, lane weight operand at edge 5
FETCH_EDGES = 5
SRAM_EDGE = 2
BANKS = 16
EXTRA_EDGES = 3

BANK = re.compile(r"^u_group(\d)[./]u_bank(\d)[./]u_ram$")
ISSUE = re.compile(r"^u_seq[./]issue_address[01]\[\d+\]")
OPERAND = re.compile(r"^u_mac[01][./]u_lane\d+[./]operand\[[0-7]\]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
STAGE_NAMES = [
    (ISSUE, "port address issue"),
    (re.compile(r"^u_group\d[./](bank_address\[\d\]|bank_ce)\["), "bank address and chip enable"),
    (BANK, "SRAM"),
    (re.compile(r"^u_group\d[./]group_data\["), "group read register"),
    (re.compile(r"^u_xbar[./]port_word[01]\["), "port read register"),
    (OPERAND, "lane weight operand"),
]


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} fetch latency: {message}")
    sys.exit(0 if passed else 1)


def stage_name(register):
    for pattern, name in STAGE_NAMES:
        if pattern.match(register):
            return name
    plain = re.sub(r"\[\d+\]", "", register).split("$")[0]
    return "other " + re.sub(r"(u_group|u_bank|u_mac|u_lane|u_gate|u_act)\d+", r"\1N", plain)


class RegisterGraph:
    def __init__(self, connectivity, classes):
        self.connectivity = connectivity
        self.instances = connectivity.netlist.instances
        self.directions = connectivity.directions
        self.macros = {name for name, instance in self.instances.items() if classes.get(instance.cell) == "BLOCK"}
        self.cache = {}

    def is_register(self, name):
        return name in self.macros or SEQUENTIAL.match(self.instances[name].cell) is not None

    # Only data pins count: clock pins, and the scan input and enable, which shift mode alone uses, do not.
    def is_data_pin(self, name, pin):
        if name in self.macros:
            return self.directions[self.instances[name].cell].get(pin) == "input" and "clk" not in pin.lower()
        return pin == "D"

    # registers and their data pins that the outputs of one register reach through logic alone
    def fanout(self, register):
        if register in self.cache:
            return self.cache[register]
        reached = set()
        pending = [net for _, net in self.connectivity.output_nets(register)]
        seen_nets = set(pending)
        while pending:
            net = pending.pop()
            for name, pin in self.connectivity.net_loads(net):
                if name is None:
                    continue
                cell = self.instances[name].cell
                if self.is_register(name):
                    if self.is_data_pin(name, pin):
                        reached.add((name, pin))
                elif not CLOCK_GATE.match(cell):
                    for _, output in self.connectivity.output_nets(name):
                        if output not in seen_nets:
                            seen_nets.add(output)
                            pending.append(output)
        self.cache[register] = reached
        return reached

    # Register stages from the sources, edge by edge. A register that feeds itself holds its value, and that
    # loop is not a stage. Targets end a path.
    def walk(self, sources, is_target, max_edges):
        pins = {}
        parents = {}
        level = set(sources)
        for edge in range(1, max_edges + 1):
            following = set()
            for register in level:
                for successor, pin in self.fanout(register):
                    if successor == register:
                        continue
                    parents.setdefault((successor, edge), set()).add(register)
                    pins.setdefault((successor, edge), set()).add(pin)
                    if not is_target(successor):
                        following.add(successor)
            level = following
        return pins, parents

    # the registers, edge by edge, of the paths that end at the given targets
    @staticmethod
    def on_paths(targets, parents, sources):
        marked = set()
        pending = list(targets)
        while pending:
            register, edge = pending.pop()
            if (register, edge) in marked:
                continue
            marked.add((register, edge))
            for parent in parents.get((register, edge), ()):
                if edge == 1:
                    if parent in sources:
                        marked.add((parent, 0))
                else:
                    pending.append((parent, edge - 1))
        return marked


def tcl_pattern(name):
    return re.sub(r"([\[\]*?\\])", r"\\\1", name)


def trace(netlist_path, folder, lef_paths):
    design = netlist.read(netlist_path)
    directions, classes = netlist.read_pin_directions(lef_paths)
    graph = RegisterGraph(netlist.Connectivity(design, directions), classes)

    banks = {}
    for name in design.instances:
        match = BANK.match(name)
        if match:
            banks[4 * int(match.group(1)) + int(match.group(2))] = name
    issue = {name for name in design.instances if ISSUE.match(name) and graph.is_register(name)}
    operands = {name for name in design.instances if OPERAND.match(name) and graph.is_register(name)}
    if sorted(banks) != list(range(BANKS)):
        raise netlist.NetlistError(f"{len(banks)} weight banks found, {BANKS} expected")
    if not issue or not operands:
        raise netlist.NetlistError(f"{len(issue)} issue registers and {len(operands)} lane weight operand flops found")
    print(f"fetch latency: {len(banks)} banks, {len(issue)} issue registers, {len(operands)} lane weight operand flops")

    bank_names = set(banks.values())
    issue_pins, issue_parents = graph.walk(issue, lambda name: name in bank_names, SRAM_EDGE + EXTRA_EDGES)

    results = {}
    stages = []
    for bank, sram in sorted(banks.items()):
        address_edges = sorted(edge for (register, edge) in issue_pins if register == sram)
        front = graph.on_paths([(sram, edge) for edge in address_edges], issue_parents, issue)

        read_pins, read_parents = graph.walk({sram}, lambda name: name in operands,
                                             FETCH_EDGES - SRAM_EDGE + EXTRA_EDGES)
        read_targets = [(register, edge) for (register, edge) in read_pins if register in operands]
        read_edges = sorted({edge + SRAM_EDGE for _, edge in read_targets})
        back = graph.on_paths(read_targets, read_parents, {sram})

        # Edges count from the address issue. A state is a register and the edge that loads it.
        states = {}
        for register, edge in front:
            states[(register, edge)] = issue_pins.get((register, edge), set())
        for register, edge in back:
            if edge > 0:
                states[(register, edge + SRAM_EDGE)] = read_pins.get((register, edge), set())

        registers_by_edge = {}
        for register, edge in states:
            registers_by_edge.setdefault(edge, set()).add(register)

        results[bank] = {
            "sram": sram,
            "address_edges": address_edges,
            "read_edges": read_edges,
            "operands_reached": len({register for register, _ in read_targets}),
            "stages": {str(edge): sorted({stage_name(name) for name in registers})
                       for edge, registers in sorted(registers_by_edge.items())},
            "registers": {str(edge): len(registers) for edge, registers in sorted(registers_by_edge.items())},
        }

        for edge in range(1, max(registers_by_edge, default=0) + 1):
            starts = sorted(registers_by_edge.get(edge - 1, []))
            ends = sorted(f"{register}/{pin}" for (register, state_edge), pin_names in states.items()
                          if state_edge == edge for pin in pin_names)
            if starts and ends:
                stages.append((bank, edge, starts, ends))
                results[bank].setdefault("ends", {})[str(edge)] = ends

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "trace.json"), "w") as record:
        json.dump({"banks": results, "operands": len(operands)}, record, indent=1)
    with open(os.path.join(folder, "stages.tcl"), "w") as script:
        script.write("set fetch_stages {\n")
        for bank, edge, starts, ends in stages:
            start_list = " ".join("{" + tcl_pattern(name) + "}" for name in starts)
            end_list = " ".join("{" + tcl_pattern(name) + "}" for name in ends)
            script.write(f"  {{{bank} {edge} {{{start_list}}} {{{end_list}}}}}\n")
        script.write("}\n")


SLACK_LINE = re.compile(r"^STAGE bank (\d+) edge (\d+) starts (\d+)/(\d+) ends (\d+)/(\d+) slack (\S+)$")


def read_slacks(log_path):
    slacks = {}
    source = None
    with open(log_path) as log:
        for line in log:
            line = line.strip()
            match = SLACK_LINE.match(line)
            if match:
                bank, edge, starts_found, starts, ends_found, ends = (int(value) for value in match.groups()[:6])
                if starts_found != starts or ends_found != ends:
                    raise ValueError(f"bank {bank} edge {edge}: {starts_found} of {starts} starts and "
                                     f"{ends_found} of {ends} ends found by the timer")
                slacks[(bank, edge)] = None if match.group(7) == "none" else float(match.group(7))
            elif line.startswith("PARASITICS "):
                source = line.split(" ", 1)[1]
            elif line.startswith("STAGES END"):
                return slacks, f"worst setup path of each stage, slow corner, parasitics from {source}"
    raise ValueError("the timing session did not finish")


# Sign-off's table gives the worst setup slack of every endpoint, in ns, over all paths that end there, so a
# stage's figure may come from a path that only ends at the same registers.
def read_signoff_slacks(table_path, banks):
    endpoint_slack = {}
    with open(table_path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:4] == ["slack", "max", "setup", "0"]:
                endpoint_slack[fields[5]] = 1000.0 * float(fields[4])
    if not endpoint_slack:
        raise ValueError(f"{table_path} holds no setup slack")
    slacks = {}
    for bank, result in banks.items():
        for edge, ends in result.get("ends", {}).items():
            values = [endpoint_slack[end] for end in ends if end in endpoint_slack]
            slacks[(int(bank), int(edge))] = min(values) if values else None
    return slacks, f"worst setup slack at each stage's endpoints over all paths, from {table_path}"


def judge(folder, log_path, status):
    try:
        with open(os.path.join(folder, "trace.json")) as record:
            traced = json.load(record)
    except (OSError, ValueError) as error:
        finish(False, f"no trace of the netlist ({error})")

    failures = []
    timing_note = None
    slacks = {}
    if log_path == "-":
        timing_note = "the stage slack was not measured"
    elif status != "0":
        timing_note = f"the timing session exited with status {status}{' (time-out)' if status == '124' else ''}"
    else:
        try:
            if log_path.endswith(".tsv"):
                slacks, source = read_signoff_slacks(log_path, traced["banks"])
            else:
                slacks, source = read_slacks(log_path)
            print(f"stage slack: {source}")
        except (OSError, ValueError) as error:
            timing_note = f"no stage slack ({error})"
    if timing_note:
        failures.append(timing_note)

    banks = traced["banks"]
    signatures = {}
    print("bank  edges  worst setup slack (ps) of the stage ending at edge 1, 2, 3, 4, 5")
    for bank in sorted(banks, key=int):
        result = banks[bank]
        address, read = result["address_edges"], result["read_edges"]
        edges = address[0] + read[0] - SRAM_EDGE if len(address) == 1 and len(read) == 1 else None
        slack_text = "  ".join(
            f"{'-' if slacks.get((int(bank), edge)) is None else format(slacks[(int(bank), edge)], '.0f'):>5}"
            for edge in range(1, FETCH_EDGES + 1))
        print(f"{bank:>4}  {edges if edges is not None else '?':>5}  {slack_text}")

        if address != [SRAM_EDGE]:
            failures.append(f"bank {bank}: the SRAM's inputs are reached at edges {address} after issue, "
                            f"not at edge {SRAM_EDGE} alone")
        if read != [FETCH_EDGES]:
            failures.append(f"bank {bank}: lane weight operands are reached at edges {read} after issue, "
                            f"not at edge {FETCH_EDGES} alone")
        if result["operands_reached"] != traced["operands"]:
            failures.append(f"bank {bank}: reaches {result['operands_reached']} of {traced['operands']} "
                            f"lane weight operand flops")
        if not timing_note:
            missing = [edge for edge in range(1, FETCH_EDGES + 1) if slacks.get((int(bank), edge)) is None]
            if missing and edges == FETCH_EDGES:
                failures.append(f"bank {bank}: no timed path at edges {missing}")
        signatures.setdefault(json.dumps(result["stages"]), []).append(bank)

    for signature, members in sorted(signatures.items(), key=lambda item: -len(item[1])):
        print(f"stages of bank {', '.join(members)}:")
        for edge, names in json.loads(signature).items():
            print(f"  edge {edge}: {', '.join(names)}")
    if len(signatures) > 1:
        groups = sorted(signatures.values(), key=len)
        failures.append(f"banks {', '.join(groups[0])} have stages that the other banks do not have")

    for failure in failures:
        print(failure)
    if failures:
        finish(False, f"{len(failures)} faults")
    worst = min((value for value in slacks.values() if value is not None), default=None)
    finish(True, f"{FETCH_EDGES} clock edges from address issue to lane weight operand for all {len(banks)} banks, "
                 f"one path structure, worst stage setup slack {worst:.0f} ps")


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "trace":
        try:
            trace(sys.argv[2], sys.argv[3], sys.argv[4:])
        except (OSError, netlist.NetlistError) as error:
            finish(False, f"cannot trace the netlist ({error})")
    elif len(sys.argv) == 5 and sys.argv[1] == "judge":
        judge(*sys.argv[2:])
    else:
        finish(False, "usage: check_fetch_latency.py trace NETLIST FOLDER LEF... | judge FOLDER TIMING_LOG|SIGNOFF_TABLE "
                      "EXIT_STATUS")


if __name__ == "__main__":
    main()
