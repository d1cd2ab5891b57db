#!/usr/bin/env python3
import os
import re
import sys

ROWS = 5
MODE = "func"

# setup at the slow corner, hold at the fast one
CHECKS = (("max", "SS"), ("min", "FF"))

UNITS = {
    "u_rst_sync": "reset synchronizer",
    "u_regs": "register port",
    "u_wload": "weight load",
    "u_front": "feature and PCM front end",
    "u_seq": "sequencer",
    "u_xbar": "crossbar",
    "u_operand0": "operand path 0",
    "u_operand1": "operand path 1",
    "u_act0": "activation copy 0",
    "u_act1": "activation copy 1",
    "u_embed": "embedding table register",
    "u_emb": "embedding table",
    "u_mac0": "MAC port 0",
    "u_mac1": "MAC port 1",
    "u_gate0": "gate unit 0",
    "u_gate1": "gate unit 1",
    "u_state": "state RAM",
    "u_sampler": "softmax and sampler",
}
for group in range(4):
    UNITS[f"u_group{group}"] = f"weight bank group {group}"

ROOT_GATES = {f"u_clock_group{group}": f"u_group{group}" for group in range(4)}
ROOT_GATES.update({
    "u_clock_xbar": "u_xbar",
    "u_clock_mac0": "u_mac0",
    "u_clock_mac1": "u_mac1",
    "u_clock_gate0": "u_gate0",
    "u_clock_gate1": "u_gate1",
    "u_clock_sampler": "u_sampler",
})

REGISTER_GATE = re.compile(r"^clockgate\$_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
CLOCK_PINS = ("CLK", "clk")


def fail(message):
    print(f"FAIL worst endpoints: {message}")
    sys.exit(1)


def read_facts(path, side):
    try:
        with open(path) as facts:
            lines = facts.read().splitlines()
    except OSError as error:
        fail(f"no timing report ({error})")

    ends = {}
    ports = {}
    worst = None
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            try:
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise ValueError
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack line: {line[:120]}")
            end, start = fields[5], fields[6]
            if not end or not start:
                fail(f"{path}:{number}: slack line without end or start point")
            if fields[1] != side:
                continue
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, start, fields[2])
        elif kind == "worst" and len(fields) == 3 and fields[1] == side:
            try:
                worst = float(fields[2])
            except ValueError:
                fail(f"{path}:{number}: unparsed worst slack: {line[:120]}")
        elif kind == "port" and len(fields) >= 3:
            ports[fields[1]] = fields[2]
        elif kind == "end":
            ended = True

    if not ended:
        fail(f"{path} ends early, without its end line")
    if not ends:
        fail(f"{path} holds no {side} slack of an endpoint")
    if worst is None:
        fail(f"{path} gives no worst {side} slack")
    lowest = min(slack for slack, _, _ in ends.values())
    # the endpoint list must contain the timer's own worst path
    if abs(lowest - worst) > 1e-6:
        fail(f"{path}: worst endpoint {lowest * 1000:+.1f} ps, but the timer's worst {side} slack is {worst * 1000:+.1f} ps")
    return ends, ports


class Netlist:
    def __init__(self, path):
        self.path = path
        self.loads = None

    def read(self):
        try:
            with open(self.path) as netlist:
                text = netlist.read()
        except OSError as error:
            fail(f"no netlist to trace a register clock gate ({error})")
        self.cells = {}
        self.pins = {}
        self.loads = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell == "module":
                continue
            name = name.lstrip("\\")
            connections = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail(f"{self.path}: no instance read")

    # the instances whose clock pins a gate's output reaches through buffers and inverters
    def clocked_by(self, gate):
        if self.loads is None:
            self.read()
        if gate not in self.pins or "GCLK" not in self.pins[gate]:
            fail(f"{self.path} has no clock gate {gate}")
        reached = set()
        waiting = [(self.pins[gate]["GCLK"], gate)]
        seen = set()
        while waiting:
            net, driver = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if name == driver:
                    continue
                if re.match(r"^(BUF|INV|CKINV|HB)", cell) and pin == "A":
                    waiting.append((self.pins[name]["Y"], name))
                elif pin in CLOCK_PINS:
                    reached.add(name)
                else:
                    fail(f"{gate} drives pin {pin} of {name} ({cell}), not a clock pin")
        if not reached:
            fail(f"{gate} clocks no register in {self.path}")
        return reached


def top_instance(name):
    return name.split("/")[0].split(".")[0]


def unit_of(point, ports, netlist):
    if "/" not in point:
        bus = point.split("[")[0]
        if point not in ports:
            fail(f"{point} is neither a port nor an instance pin")
        return bus, f"{ports[point]} ``{bus}``"

    top = top_instance(point)
    if top in UNITS:
        return top, UNITS[top]
    if top in ROOT_GATES:
        return top, f"{UNITS[ROOT_GATES[top]]} (root clock gate)"
    if REGISTER_GATE.match(top):
        owners = {top_instance(name) for name in netlist.clocked_by(top)}
        unknown = sorted(owner for owner in owners if owner not in UNITS)
        if unknown:
            fail(f"{top} clocks instances of unknown prefix {', '.join(unknown)}")
        if len(owners) != 1:
            fail(f"{top} clocks registers of {len(owners)} units: {', '.join(sorted(owners))}")
        owner = owners.pop()
        return owner, f"{UNITS[owner]} (register clock gate)"
    fail(f"unknown instance prefix {top} in {point}")


def main():
    if len(sys.argv) != 2:
        fail("usage: worst_endpoints.py SIGNOFF_FOLDER")
    folder = sys.argv[1]
    netlist = Netlist(os.path.join(folder, "layout", "final.v"))

    rows = []
    for side, corner in CHECKS:
        path = os.path.join(folder, "timing", MODE, corner, "sta.tsv")
        ends, ports = read_facts(path, side)
        for end, (slack, start, role) in sorted(ends.items(), key=lambda item: (item[1][0], item[0]))[:ROWS]:
            start_owner, start_unit = unit_of(start, ports, netlist)
            end_owner, end_unit = unit_of(end, ports, netlist)
            unit = end_unit if start_owner == end_owner else f"{start_unit} to {end_unit}"
            rows.append((f"{role} at {corner}", f"``{start}``", f"``{end}``", f"{slack * 1000:+.1f}", unit))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [("check", "start", "end", "slack (ps)", "unit")] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
