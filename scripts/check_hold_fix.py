#!/usr/bin/env python3
import re
import sys

import netlist

# the re-spin's limits
SCAN_INPUT_LIMIT = 100
HOLD_FIX_LIMIT = 2000

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
# The repair names its hold buffers hold<N>, and the ECO stage of release 1.1 named its own eco_scan_hold.
HOLD_BUFFER = re.compile(r"^(hold\d+|\w+_hold)$")
LOCKUP = re.compile(r"^scan_lockup_\d+$")


def fail(message):
    print(f"FAIL hold fix: {message}")
    sys.exit(1)


def is_scan_flop(directions, cell):
    pins = directions.get(cell, {})
    return "SI" in pins and "SE" in pins


def passes_on(cell):
    return BUFFER.match(cell) or INVERTER.match(cell)


# A lockup latch carries a shift path on to the next scan input, so its D ends a shift path too.
def ends_shift_path(design, directions, load, pin):
    if load is None:
        return False
    return (pin == "SI" and is_scan_flop(directions, design.instances[load].cell)) or \
        (pin == "D" and LOCKUP.match(load) is not None)


# the pins that a cell's outputs reach, through buffers and inverters
def reached(connectivity, name, seen):
    pins = []
    for _, net in connectivity.output_nets(name):
        for load, pin in connectivity.net_loads(net):
            if load is None:
                pins.append((None, pin))
            elif passes_on(connectivity.netlist.instances[load].cell):
                if load not in seen:
                    seen.add(load)
                    pins.extend(reached(connectivity, load, seen))
            else:
                pins.append((load, pin))
    return pins


# where the string of buffers and inverters in front of a cell starts: a port, or the output of another cell
def string_source(connectivity, drivers, name):
    seen = set()
    while True:
        net = connectivity.netlist.instances[name].pins.get("A")
        if net is None or netlist.is_constant(net):
            return "constant"
        if net not in drivers:
            return "port" if net in connectivity.netlist.ports else "undriven"
        source = drivers[net]
        if not passes_on(connectivity.netlist.instances[source].cell) or source in seen:
            return "cell"
        seen.add(source)
        name = source


def main():
    if len(sys.argv) < 3:
        fail("usage: check_hold_fix.py NETLIST LEF...")
    try:
        design = netlist.read(sys.argv[1])
        directions, _ = netlist.read_pin_directions(sys.argv[2:])
        connectivity = netlist.Connectivity(design, directions)
    except (OSError, netlist.NetlistError) as error:
        fail(f"cannot read the netlist ({error})")

    scan_flops = [name for name, instance in design.instances.items()
                  if is_scan_flop(directions, instance.cell) and not name.startswith("spare_")]
    if not scan_flops:
        fail("the netlist has no scan flop")
    drivers = {}
    for name, instance in design.instances.items():
        for pin, net in instance.pins.items():
            if directions[instance.cell].get(pin) == "output" and net is not None and not netlist.is_constant(net):
                drivers[net] = name

    hold_buffers = [name for name, instance in design.instances.items()
                    if HOLD_BUFFER.match(name) and BUFFER.match(instance.cell)]
    lockups = [name for name in design.instances if LOCKUP.match(name)]
    not_latches = [name for name in lockups if not LATCH.match(design.instances[name].cell)]
    if not_latches:
        fail(f"{len(not_latches)} lockup cells are no latches, such as {not_latches[0]} "
             f"({design.instances[not_latches[0]].cell})")

    at_scan_inputs = []
    direct = 0
    for name in hold_buffers:
        if any(ends_shift_path(design, directions, load, pin) for load, pin in reached(connectivity, name, set())):
            at_scan_inputs.append(name)
        direct += any(ends_shift_path(design, directions, load, pin)
                      for _, net in connectivity.output_nets(name) for load, pin in connectivity.net_loads(net))
    from_ports = sum(1 for name in at_scan_inputs if string_source(connectivity, drivers, name) == "port")

    print(f"hold buffers {len(hold_buffers)}, {len(at_scan_inputs)} of them on paths that end at a scan input "
          f"({direct} driving one, {from_ports} behind scan_in ports), lockup latches {len(lockups)}, "
          f"scan flops {len(scan_flops)}")
    failures = 0
    passed = len(at_scan_inputs) <= SCAN_INPUT_LIMIT
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} hold buffers at scan inputs: {len(at_scan_inputs)}, limit {SCAN_INPUT_LIMIT}")
    total = len(hold_buffers) + len(lockups)
    passed = total <= HOLD_FIX_LIMIT
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} hold-fix cells: {total} ({len(hold_buffers)} hold buffers and "
          f"{len(lockups)} lockup latches), limit {HOLD_FIX_LIMIT}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
