#!/usr/bin/env python3
# usage: eco_cones.py BASE.v NEW.v OUT.tcl LIBERTY...
# Synthesis of the patched sources renames every gate, so the two netlists are matched by function: each net
# gets a signature by simulation from the same random values of the registers, macros and inputs, which keep
# their names, and the solver confirms each match. OUT.tcl lists the cells that the new netlist adds and the
# nets of the base that they take, for the layout's ECO stage.
import gzip
import hashlib
import random
import re
import sys

import z3

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist as netlists  # noqa: E402

# the scan twin of each flop that synthesis may give, as the layout's scan swap makes it
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def fail(message):
    print(f"FAIL eco cones: {message}")
    sys.exit(1)


# liberty: pin directions, output functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                text = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if found:
                    cell = cells.setdefault(found.group(1), {"pins": {}, "functions": {}, "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                    cell["state"] = True
                    continue
                found = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"direction\s*:\s*(\w+)", text)
                if found and pin is not None:
                    cell["pins"][pin] = found.group(1)
                    continue
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if found and pin is not None:
                    cell["functions"][pin] = found.group(1)
    if not cells:
        fail("no cell in the Liberty files")
    return cells


# a Liberty function as a Python expression over pin values
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&|+^]|\s+|1|0", text)
    if "".join(tokens) != text:
        fail(f"unparsed Liberty function '{text}'")
    out = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or previous == "'" or re.match(r"[A-Za-z_01]", previous)):
            out.append("&")
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            out.append("~")
        elif token == "'":
            out[-1] = f"(~{out[-1]})"
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        elif token in "()":
            out.append(token)
        else:
            out.append(f"v['{token}']")
        previous = token
    return compile("(" + " ".join(out) + ") & MASK", text, "eval")


# Wide OR and AND trees differ from their neighbours only where few inputs are on, or few are off, so the
# patterns come in blocks that set each leaf with probabilities from 1/64 to 63/64.
BLOCK = 256
BIASES = [("and", count) for count in range(1, 7)] + [("or", count) for count in range(2, 7)]
WIDTH = BLOCK * len(BIASES) * 2
MASK = (1 << WIDTH) - 1


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    draw = random.Random(seed)
    value = 0
    for index, (kind, count) in enumerate(BIASES * 2):
        block = draw.getrandbits(BLOCK)
        for _ in range(count - 1):
            block = block & draw.getrandbits(BLOCK) if kind == "and" else block | draw.getrandbits(BLOCK)
        value |= block << (index * BLOCK)
    return value


class Design:
    def __init__(self, path, cells):
        self.netlist = netlists.read(path)
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for instance in self.netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                if instance.cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                    continue
                fail(f"{path}: no Liberty view of {instance.cell}")
            for pin, net in instance.pins.items():
                if net is None or netlists.is_constant(net):
                    continue
                direction = cell["pins"].get(pin, cell["pins"].get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    fail(f"{path}: {instance.cell} has no pin {pin}")
                if direction == "output":
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        self.aliases = dict(self.netlist.assigns)
        self.values = {}
        self.stateful = {name for name, instance in self.netlist.instances.items()
                         if instance.cell in cells and (cells[instance.cell]["state"] or not cells[instance.cell]["functions"])}

    def resolve(self, net):
        seen = 0
        while net in self.aliases and net not in self.drivers:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                fail(f"assign loop at {net}")
        return net

    # the signature of a net; register and macro outputs and input ports are leaves
    def value(self, net):
        if net == "1'b1":
            return MASK
        if net == "1'b0":
            return 0
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                if self.netlist.ports.get(current) == "input":
                    self.values[current] = leaf_value("port " + current)
                else:
                    fail(f"net {current} has no driver")
                stack.pop()
                continue
            name, pin = driver
            if name in self.stateful:
                self.values[current] = leaf_value(f"state {name}/{pin}")
                stack.pop()
                continue
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            inputs = {}
            missing = []
            for input_pin, direction in cell["pins"].items():
                if direction != "input":
                    continue
                input_net = instance.pins.get(input_pin)
                if input_net is None:
                    fail(f"{name}/{input_pin} is unconnected")
                if input_net in ("1'b1", "1'b0"):
                    inputs[input_pin] = MASK if input_net == "1'b1" else 0
                    continue
                input_net = self.resolve(input_net)
                if input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    fail(f"combinational loop through {current}")
                continue
            function = cell["functions"].get(pin)
            if function is None:
                fail(f"{instance.cell} has no function on {pin}")
            self.values[current] = eval(compile_function(function), {"MASK": MASK}, {"v": inputs})
            stack.pop()
        return self.values[net]

    # the function of a net over the same leaves, for the solver
    def expression(self, net):
        if net == "1'b1":
            return z3.BitVecVal(1, 1)
        if net == "1'b0":
            return z3.BitVecVal(0, 1)
        net = self.resolve(net)
        if not hasattr(self, "expressions"):
            self.expressions = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.expressions:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.expressions[current] = z3.BitVec("port " + current, 1)
                stack.pop()
                continue
            name, pin = driver
            if name in self.stateful:
                self.expressions[current] = z3.BitVec(f"state {name}/{pin}", 1)
                stack.pop()
                continue
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            inputs = {}
            missing = []
            for input_pin, direction in cell["pins"].items():
                if direction != "input":
                    continue
                input_net = instance.pins[input_pin]
                if input_net in ("1'b1", "1'b0"):
                    inputs[input_pin] = z3.BitVecVal(1 if input_net == "1'b1" else 0, 1)
                    continue
                input_net = self.resolve(input_net)
                if input_net in self.expressions:
                    inputs[input_pin] = self.expressions[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue
            one = z3.BitVecVal(1, 1)
            self.expressions[current] = z3.simplify(eval(compile_function(cell["functions"][pin]), {"MASK": one}, {"v": inputs}))
            stack.pop()
        return self.expressions[net]

    def register_names(self):
        return {name for name in self.stateful if "$" in name or "_DFF" in name or "DFF" in self.netlist.instances[name].cell
                or "SDF" in self.netlist.instances[name].cell}


# a net of the new netlist and one of the base are equal when the solver finds no leaf values that part them
def proved_equal(new, new_net, base, base_net):
    solver = z3.Solver()
    solver.set("timeout", 20000)
    solver.add(new.expression(new_net) != base.expression(base_net))
    return solver.check() == z3.unsat


def data_pin(design, name):
    instance = design.netlist.instances[name]
    if "D" not in instance.pins:
        fail(f"register {name} has no D pin")
    return instance.pins["D"]


def main():
    if len(sys.argv) < 5:
        fail("usage: eco_cones.py BASE.v NEW.v OUT.tcl LIBERTY...")
    base_path, new_path, out_path = sys.argv[1:4]
    cells = read_liberty(sys.argv[4:])
    base = Design(base_path, cells)
    new = Design(new_path, cells)

    # changed points
    base_registers = {name for name in base.register_names() if base.netlist.instances[name].cell.startswith(("SDF", "DFF"))}
    new_registers = {name for name in new.register_names() if new.netlist.instances[name].cell.startswith(("SDF", "DFF"))}
    lost = sorted(base_registers - new_registers)
    if lost:
        fail(f"registers of the base that the new netlist lacks: {', '.join(lost[:5])}")
    added = sorted(new_registers - base_registers)
    changed = []
    for name in sorted(new_registers & base_registers):
        if new.value(data_pin(new, name)) != base.value(data_pin(base, name)):
            changed.append(("register", name))
    outputs = sorted(port for port, direction in new.netlist.ports.items() if direction == "output")
    base_outputs = {port for port, direction in base.netlist.ports.items() if direction == "output"}
    port_nets_new = {}
    for target, source in new.netlist.assigns:
        port_nets_new.setdefault(target, source)
    port_nets_base = {}
    for target, source in base.netlist.assigns:
        port_nets_base.setdefault(target, source)
    for port in outputs:
        if port not in base_outputs:
            fail(f"output {port} is new")
        if port.startswith("scan_out"):
            continue
        if new.value(port) != base.value(port):
            changed.append(("port", port))
    if any(kind == "register" for kind, _ in changed):
        fail(f"the next state of registers of the base changes: {', '.join(name for kind, name in changed if kind == 'register')}")

    # every net of the base by signature; the layout stage takes the one nearest to the new cell
    by_signature = {}
    for net in sorted(base.drivers) + sorted(port for port, direction in base.netlist.ports.items() if direction == "input"):
        by_signature.setdefault(base.value(net), []).append(net)

    # cones of the changed points, copied where the base lacks the function
    new_cells = []
    new_nets = []
    realized = {}
    refuted = []

    def realize(net):
        if net in ("1'b1", "1'b0"):
            return net
        net = new.resolve(net)
        if net in realized:
            return realized[net]
        signature = new.value(net)
        driver = new.drivers.get(net)
        if driver and driver[0] in added:
            name = f"eco_net_{len(new_nets)}"
            new_nets.append(name)
            realized[net] = name
            return name
        if signature in by_signature:
            # Equal signatures are only a sign: nets that differ for rare leaf values also share them.
            proved = []
            for candidate in by_signature[signature][:64]:
                if proved_equal(new, net, base, candidate):
                    proved.append(candidate)
                else:
                    refuted.append(candidate)
                if len(proved) == 16:
                    break
            if proved:
                realized[net] = " ".join(proved)
                return realized[net]
        if driver is None or driver[0] in new.stateful:
            fail(f"{net} has no equal in the base and is no output of a new register")
        instance = new.netlist.instances[driver[0]]
        name = f"eco_net_{len(new_nets)}"
        new_nets.append(name)
        realized[net] = name
        pins = {}
        for pin, pin_net in instance.pins.items():
            if pin == driver[1]:
                pins[pin] = name
            elif cells[instance.cell]["pins"].get(pin) == "input":
                pins[pin] = realize(pin_net)
        new_cells.append((f"eco_cell_{len(new_cells)}", instance.cell, pins, driver[0]))
        return name

    registers = []
    for name in added:
        instance = new.netlist.instances[name]
        twin = SCAN_TWIN.get(instance.cell.split("_ASAP7")[0])
        if twin is None:
            fail(f"new register {name} is a {instance.cell}, which has no scan twin here")
        output = realize(instance.pins["QN"])
        registers.append((name, instance.cell.replace(instance.cell.split("_ASAP7")[0], twin), output, None))
    for index, (name, master, output, _) in enumerate(registers):
        registers[index] = (name, master, output, realize(data_pin(new, name)))

    moves = []
    for kind, port in changed:
        root = realize(port)
        # the port's own buffer in the base passes its input on, so the new root takes that input
        port_net = base.resolve(port)
        driver = base.drivers.get(port_net)
        if driver is None:
            fail(f"output {port} has no driver in the base")
        instance = base.netlist.instances[driver[0]]
        if not instance.cell.startswith("BUF"):
            fail(f"output {port} is driven by {instance.cell}, not by its port buffer")
        moves.append((port, driver[0], "A", instance.pins["A"], root))

    # cells of the base that only the moved pins kept alive
    dead = []
    pending = [old for _, _, _, old, _ in moves]
    while pending:
        net = pending.pop()
        loads = [load for load in base.loads.get(net, [])
                 if load[0] not in dead and (load[0] not in {move[1] for move in moves} or load[1] != "A")]
        if loads or base.netlist.ports.get(net) == "output" or net in {target for target, _ in base.netlist.assigns}:
            continue
        driver = base.drivers.get(net)
        if driver is None or driver[0] in base.stateful:
            continue
        if driver[0] in dead:
            continue
        dead.append(driver[0])
        instance = base.netlist.instances[driver[0]]
        for pin, pin_net in instance.pins.items():
            if cells[instance.cell]["pins"].get(pin) == "input" and pin_net not in ("1'b1", "1'b0"):
                others = [load for load in base.loads.get(pin_net, []) if load[0] not in dead]
                if not others:
                    pending.append(pin_net)

    with open(out_path, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {base_path} and {new_path}\n")
        out.write("set eco_changed_points {" + " ".join("{%s %s}" % point for point in changed) + "}\n")
        out.write("set eco_nets {" + " ".join(new_nets) + "}\n")
        out.write("set eco_registers {\n")
        for name, master, output, data in registers:
            out.write(f"  {{{{{name}}} {master} {output} {data}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, master, pins, source in new_cells:
            out.write(f"  {{{name} {master} {{" + " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items())) + f"}} {{{source}}}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for port, instance, pin, old, root in moves:
            out.write(f"  {{{{{port}}} {instance} {pin} {{{old}}} {root}}}\n")
        out.write("}\n")
        out.write("set eco_dead {" + " ".join("{%s}" % name for name in dead) + "}\n")

    print(f"changed points: {', '.join(name for _, name in changed)}")
    print(f"new registers: {', '.join(added) or 'none'}")
    print(f"new cells: {len(new_cells)} ({', '.join(sorted(set(master for _, master, _, _ in new_cells)))})")
    print(f"nets of the base taken: {len(set(net for net in realized.values() if not net.startswith('eco_net_')))}")
    print(f"nets of the base with an equal signature that the solver refuted: {len(refuted)}")
    print(f"cells of the base left without loads: {', '.join(dead)}")


if __name__ == "__main__":
    main()
