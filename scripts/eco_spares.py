#!/usr/bin/env python3
# usage: eco_spares.py BASE.v BASE.def NEW.v SETUP_SLACK HOLD_SLACK OUT.tcl LEF... -- LIBERTY...
# The release 1.3 change wired from the spare cells of the routed release 1.2 netlist. Each term taps release
# 1.2's nets, and the solver proves that the edited netlist gives the patched synthesis's next state for the two
# new registers and its values on every output, the two changed read data bits included.
import re
import sys

import z3

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import check_spare_cells as layout  # noqa: E402
import eco_cones as cones  # noqa: E402
import netlist as netlists  # noqa: E402

REGISTER_PORT_PREFIX = "u_regs."
SPARE_MASTERS = {
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
}
RESET_REGISTER = "u_rst_sync.q$"
NEW_REGISTERS = {"feat_late": "u_regs.feat_late", "sample_nonzero": "u_seq.sample_nonzero"}
CHANGED_PORTS = ["reg_rdata[0]", "reg_rdata[7]"]


def fail(message):
    print(f"FAIL eco spares: {message}")
    sys.exit(1)


def register_named(design, prefix):
    found = [name for name in design.register_names() if name.startswith(prefix)]
    if len(found) != 1:
        fail(f"{len(found)} registers named {prefix}*")
    return found[0]


def read_slack(path):
    slack = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3:
                fail(f"{path}: unparsed line '{line.strip()}'")
            slack[words[0]] = float(words[2])
    if not slack:
        fail(f"{path} holds no slack")
    return slack


def rebuilt(netlist, cells):
    design = object.__new__(cones.Design)
    design.netlist = netlist
    design.cells = cells
    design.drivers = {}
    design.loads = {}
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        for pin, net in instance.pins.items():
            if net is None or netlists.is_constant(net):
                continue
            direction = cell["pins"].get(pin, cell["pins"].get(re.sub(r"\[\d+\]$", "", pin)))
            if direction == "output":
                if net in design.drivers:
                    fail(f"edited netlist: net {net} has two drivers")
                design.drivers[net] = (instance.name, pin)
            else:
                design.loads.setdefault(net, []).append((instance.name, pin))
    design.aliases = dict(netlist.assigns)
    design.values = {}
    design.stateful = {name for name, instance in netlist.instances.items()
                       if instance.cell in cells and (cells[instance.cell]["state"] or not cells[instance.cell]["functions"])}
    return design


def main():
    if "--" not in sys.argv:
        fail("usage: eco_spares.py BASE.v BASE.def NEW.v SETUP_SLACK HOLD_SLACK OUT.tcl LEF... -- LIBERTY...")
    split = sys.argv.index("--")
    base_path, def_path, new_path, setup_path, hold_path, out_path = sys.argv[1:7]
    lefs = sys.argv[7:split]
    cells = cones.read_liberty(sys.argv[split + 1:])
    base = cones.Design(base_path, cells)
    new = cones.Design(new_path, cells)
    setup = read_slack(setup_path)
    hold = read_slack(hold_path)
    masters = layout.read_lefs(lefs)
    units, components, _ = layout.read_def(def_path)

    def place(name):
        return layout.centre(components[name], masters, units)

    # changed points, as the patched synthesis gives them
    base_registers = {name for name in base.register_names() if base.netlist.instances[name].cell.startswith(("SDF", "DFF"))}
    new_registers = {name for name in new.register_names() if new.netlist.instances[name].cell.startswith(("SDF", "DFF"))}
    base_registers = {name for name in base_registers if not name.startswith("spare_")}
    lost = sorted(base_registers - new_registers)
    if lost:
        fail(f"registers of release 1.2 that the patched synthesis lacks: {', '.join(lost[:5])}")
    added = sorted(new_registers - base_registers)
    roles = {}
    for role, prefix in NEW_REGISTERS.items():
        found = [name for name in added if name.startswith(prefix + "$") or name.startswith(prefix + "_reg")]
        if len(found) != 1:
            fail(f"the patched synthesis has {len(found)} registers named {prefix}")
        roles[role] = found[0]
    if len(added) != len(roles):
        fail(f"the patched synthesis adds other registers: {', '.join(sorted(set(added) - set(roles.values())))}")
    for name in sorted(base_registers):
        if new.value(cones.data_pin(new, name)) != base.value(cones.data_pin(base, name)):
            fail(f"the next state of {name} changes")
    changed = []
    for port, direction in sorted(new.netlist.ports.items()):
        if direction == "output" and not port.startswith("scan_out") and new.value(port) != base.value(port):
            changed.append(port)
    if changed != sorted(CHANGED_PORTS):
        fail(f"the changed outputs are {', '.join(changed) or 'none'}, not {', '.join(CHANGED_PORTS)}")
    print(f"changed points: {', '.join(changed)}, new registers {roles['feat_late']} and {roles['sample_nonzero']}")

    # release 1.2's nets that the change taps, each read by function
    def qn(prefix):
        return base.netlist.instances[register_named(base, prefix)].pins["QN"]

    # A register that resets to 0 stores its value and shows the complement on QN where its data input is 0 in reset.
    reset_net = qn(RESET_REGISTER)
    reset_leaf = f"state {register_named(base, RESET_REGISTER)}/QN"

    def data_in_reset(design, register):
        original = cones.leaf_value
        cones.leaf_value = lambda key: cones.MASK if key == reset_leaf else original(key)
        design.values = {}
        value = design.value(cones.data_pin(design, register))
        cones.leaf_value = original
        design.values = {}
        if value not in (0, cones.MASK):
            fail(f"the data input of {register} is not constant in reset")
        return value == cones.MASK

    for prefix in ["u_regs.read_select[0]$", "u_regs.read_select[1]$", "u_regs.cmd_start$", "u_seq.feat_wait$",
                   "u_regs.acknowledge$"]:
        if data_in_reset(base, register_named(base, prefix)):
            fail(f"{prefix} does not show its complement on QN")
    polarity = {role: data_in_reset(new, name) for role, name in roles.items()}

    def best_copy(net, aim):
        # buffered copies of a net carry its signature; the one with most setup slack and then the nearest wins
        signature = base.value(net)
        candidates = []
        for other in sorted(base.drivers):
            if base.value(other) != signature or not cones.proved_equal(base, other, base, net):
                continue
            driver = base.drivers[other][0]
            distance = sum(abs(a - b) for a, b in zip(place(driver), aim)) if driver in components else 0.0
            candidates.append((-min(setup.get(other, 0.0), 100.0), distance, other))
        if not candidates:
            fail(f"no net of release 1.2 carries {net}")
        return sorted(candidates)[0][2]

    port_aim = place(base.drivers[base.resolve(CHANGED_PORTS[0])][0])
    taps = {
        "read_select_id_n": best_copy(qn("u_regs.read_select[0]$"), port_aim),
        "read_select_status_n": best_copy(qn("u_regs.read_select[1]$"), port_aim),
        "cmd_start_n": best_copy(qn("u_regs.cmd_start$"), port_aim),
        "feat_wait_n": best_copy(qn("u_seq.feat_wait$"), port_aim),
        "reset": best_copy(reset_net, port_aim),
    }

    # the sample count's own enable and clear: its clock gate's enable, and the gate term of its lowest bit
    count = base.netlist.instances[register_named(base, "u_seq.sample_count[0]$")]
    clock_driver = base.drivers.get(count.pins["CLK"])
    if clock_driver is None or not base.netlist.instances[clock_driver[0]].cell.startswith("ICG"):
        fail("the sample count's lowest bit is not clocked by a clock gate")
    taps["count_enable"] = base.netlist.instances[clock_driver[0]].pins["ENA"]
    data_driver = base.netlist.instances[base.drivers[count.pins["D"]][0]]
    if not data_driver.cell.startswith("AND2") or count.pins["QN"] not in data_driver.pins.values():
        fail(f"the sample count's lowest bit takes its data from a {data_driver.cell}, not from an AND2 with its QN")
    taps["count_step"] = [net for pin, net in data_driver.pins.items() if pin in ("A", "B") and net != count.pins["QN"]][0]

    # the read data: each changed bit's last gate is an AOI21 whose B is the acknowledge's complement; the new term
    # masks the conjunct of its AND side with the most setup slack
    def conjuncts(port):
        buffer = base.netlist.instances[base.drivers[base.resolve(port)][0]]
        last = base.netlist.instances[base.drivers[buffer.pins["A"]][0]]
        if not last.cell.startswith("AOI21"):
            fail(f"{port} ends in a {last.cell}, not in an AOI21")
        found = []
        for pin in ("A1", "A2"):
            net = last.pins[pin]
            found.append((last.name, pin, net))
            driver = base.drivers.get(net)
            if driver and base.netlist.instances[driver[0]].cell.startswith("AND") and len(base.loads.get(net, [])) == 1:
                inner = base.netlist.instances[driver[0]]
                for inner_pin, inner_net in sorted(inner.pins.items()):
                    if inner_pin != driver[1]:
                        found.append((inner.name, inner_pin, inner_net))
        return last, found

    masked = {}
    for port in CHANGED_PORTS:
        last, found = conjuncts(port)
        ranked = sorted(found, key=lambda entry: -setup.get(entry[2], -1000.0))
        for instance, pin, net in ranked:
            print(f"  {port} conjunct {instance}/{pin} on {net}: {setup.get(net, float('nan')):.1f} ps of setup slack")
        masked[port] = ranked[0]

    # spare cells, nearest first to the pins that each one joins
    free = {}
    for name, component in components.items():
        for kind, master in SPARE_MASTERS.items():
            if name.startswith("spare_") and component["master"] == master:
                free.setdefault(kind, []).append(name)
    used = []

    def take(kind, near):
        points = [place(name) for name in near if name in components]
        aim = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        choices = sorted(free.get(kind, []), key=lambda name: (sum(abs(a - b) for a, b in zip(place(name), aim)), name))
        if not choices:
            fail(f"no spare {kind} is left")
        free[kind].remove(choices[0])
        used.append(choices[0])
        return choices[0]

    def driver_of(net):
        return base.drivers[base.resolve(net)][0]

    edits = []
    new_nets = []

    def gate(kind, output, inputs, near):
        name = take(kind, near)
        new_nets.append(output)
        instance = base.netlist.instances[name]
        output_pin = [pin for pin, direction in cells[instance.cell]["pins"].items() if direction == "output"][0]
        edits.append((name, output_pin, output))
        for pin, net in inputs.items():
            edits.append((name, pin, net))
        return name

    register_port = driver_of(qn("u_regs.read_select[1]$"))
    feat_late_flop = take("flop", [driver_of(taps["feat_wait_n"]), driver_of(taps["cmd_start_n"]), masked[CHANGED_PORTS[1]][0]])
    nonzero_flop = take("flop", [feat_late_flop, clock_driver[0], driver_of(taps["count_step"])])

    # SAMPLE_COUNT not zero: keeps its value unless the count's clock gate opens, and then takes the count's step
    gate("nor2", "eco_sample_nonzero_kept", {"A": taps["count_enable"], "B": "eco_sample_nonzero_n"}, [nonzero_flop, clock_driver[0]])
    gate("aoi21", "eco_sample_nonzero_next_n", {"A1": taps["count_enable"], "A2": taps["count_step"], "B": "eco_sample_nonzero_kept"},
         [nonzero_flop, driver_of(taps["count_step"])])
    gate("inv", "eco_sample_nonzero_next", {"A": "eco_sample_nonzero_next_n"}, [nonzero_flop])
    edits += [(nonzero_flop, "D", "eco_sample_nonzero_next"), (nonzero_flop, "QN", "eco_sample_nonzero_n")]
    new_nets.append("eco_sample_nonzero_n")

    # FEAT_LATE: held, or set by a wait for features after the first sample, and cleared by the start command or reset
    gate("oai21", "eco_feat_late_held", {"A1": taps["feat_wait_n"], "A2": "eco_sample_nonzero_n", "B": "eco_feat_late_n"},
         [feat_late_flop, driver_of(taps["feat_wait_n"])])
    gate("nand2", "eco_feat_late_cleared", {"A": "eco_feat_late_held", "B": taps["cmd_start_n"]}, [feat_late_flop, driver_of(taps["cmd_start_n"])])
    gate("nor2", "eco_feat_late_next", {"A": taps["reset"], "B": "eco_feat_late_cleared"}, [feat_late_flop])
    edits += [(feat_late_flop, "D", "eco_feat_late_next"), (feat_late_flop, "QN", "eco_feat_late_n")]
    new_nets.append("eco_feat_late_n")

    # read data: bit 0 reads the ID's new 1, bit 7 reads FEAT_LATE
    # Both gates of a term sit at the conjunct's load, so that the existing driver keeps the long wire and the x1
    # spares drive short ones.
    moves = []
    instance, pin, net = masked["reg_rdata[0]"]
    gate("nand2", "eco_id_term_n", {"A": net, "B": taps["read_select_id_n"]}, [instance])
    gate("inv", "eco_id_term", {"A": "eco_id_term_n"}, [instance])
    moves.append((instance, pin, net, "eco_id_term"))
    instance, pin, net = masked["reg_rdata[7]"]
    gate("oai21", "eco_status_term_n", {"A1": taps["read_select_status_n"], "A2": "eco_feat_late_n", "B": net}, [instance])
    gate("inv", "eco_status_term", {"A": "eco_status_term_n"}, [instance])
    moves.append((instance, pin, net, "eco_status_term"))

    # the edited netlist, for the proof
    edited = netlists.Netlist(module=base.netlist.module, ports=base.netlist.ports, widths=base.netlist.widths,
                              instances={}, assigns=base.netlist.assigns)
    for name, instance in base.netlist.instances.items():
        edited.instances[name] = netlists.Instance(name, instance.cell, dict(instance.pins))
    spare_inputs = {}
    for name, pin, net in edits:
        edited.instances[name].pins[pin] = net
        spare_inputs.setdefault(name, set()).add(pin)
    for instance, pin, old, net in moves:
        if edited.instances[instance].pins[pin] != old:
            fail(f"{instance}/{pin} is on {edited.instances[instance].pins[pin]}, not on {old}")
        edited.instances[instance].pins[pin] = net
    result = rebuilt(edited, cells)

    def leaf(role, flop):
        name = z3.BitVec(f"state {flop}/QN", 1)
        copy = z3.BitVec(f"state {roles[role]}/QN", 1)
        return (name, ~copy if polarity[role] else copy)

    substitution = [leaf("feat_late", feat_late_flop), leaf("sample_nonzero", nonzero_flop)]

    def proved(expression, reference):
        solver = z3.Solver()
        solver.set("timeout", 60000)
        solver.add(z3.substitute(expression, *substitution) != reference)
        answer = solver.check()
        if answer == z3.unknown:
            fail("the solver did not decide a point")
        return answer == z3.unsat

    for port in CHANGED_PORTS:
        if not proved(result.expression(port), new.expression(port)):
            fail(f"{port} of the edited netlist differs from the patched synthesis")
    for role, flop in (("feat_late", feat_late_flop), ("sample_nonzero", nonzero_flop)):
        data = result.expression(edited.instances[flop].pins["D"])
        reference = new.expression(cones.data_pin(new, roles[role]))
        # behind a clock gate of the patched synthesis, the register keeps what it stores, the complement of QN, while
        # the enable is low
        gate = new.drivers.get(new.netlist.instances[roles[role]].pins["CLK"])
        if gate is not None:
            gate_cell = new.netlist.instances[gate[0]]
            if not gate_cell.cell.startswith("ICG"):
                fail(f"{roles[role]} is clocked through a {gate_cell.cell}")
            if z3.simplify(new.expression(gate_cell.pins["SE"])).as_long() != 0:
                fail(f"the clock gate of {roles[role]} has a test enable that is not tied low")
            kept = ~z3.BitVec(f"state {roles[role]}/QN", 1)
            reference = z3.If(new.expression(gate_cell.pins["ENA"]) == 1, reference, kept)
        # a spare flop stores the value; the synthesized register stores its complement where its QN shows the value
        if not proved(data, reference if not polarity[role] else ~reference):
            fail(f"the next state of {flop} differs from that of {roles[role]}")
    for port, direction in sorted(base.netlist.ports.items()):
        if direction == "output" and port not in CHANGED_PORTS and result.value(port) != base.value(port):
            fail(f"the edit changes {port}")
    for name in sorted(base_registers):
        if result.value(cones.data_pin(result, name)) != base.value(cones.data_pin(base, name)):
            fail(f"the edit changes the next state of {name}")
    print("proved: both read data bits and both new registers equal the patched synthesis; every other output and "
          "register of release 1.2 keeps its function")

    # the record
    tapped = sorted(set(taps.values()) | {net for _, _, net in masked.values()})
    with open(out_path, "w") as out:
        out.write(f"# generated by scripts/eco_spares.py from {base_path} and {new_path}\n")
        out.write(f"set eco_register_port_flop {{{register_port}}}\n")
        out.write(f"set eco_flops {{{{{feat_late_flop}}} {{{nonzero_flop}}}}}\n")
        out.write("set eco_new_nets {" + " ".join(new_nets) + "}\n")
        out.write("set eco_connections {\n")
        for name, pin, net in edits:
            out.write(f"  {{{name} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for instance, pin, old, net in moves:
            out.write(f"  {{{{{instance}}} {pin} {{{old}}} {net}}}\n")
        out.write("}\n")
        out.write("set eco_taps {" + " ".join("{%s}" % net for net in tapped) + "}\n")
        out.write("set eco_used {" + " ".join(used) + "}\n")
    print(f"spare cells used: {len(used)} ({', '.join(sorted(used))})")
    print("nets of release 1.2 tapped, with their setup slack at SS and hold slack at FF:")
    for net in tapped:
        print(f"  {net}: setup {setup.get(net, float('nan')):.1f} ps, hold {hold.get(net, float('nan')):.1f} ps")


if __name__ == "__main__":
    main()
