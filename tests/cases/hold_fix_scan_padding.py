#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import check_hold_fix
import netlist

# Deliberate test fault: 101 more scan inputs get a hold buffer of the repair's kind in front of them, so the
# count at scan inputs passes the limit whatever the layout held before.
PADDED_INPUTS = check_hold_fix.SCAN_INPUT_LIMIT + 1
BUFFER_CELL = "BUFx2_ASAP7_75t_R"


def main():
    if len(sys.argv) < 4:
        print("usage: hold_fix_scan_padding.py NETLIST PADDED_NETLIST LEF...", file=sys.stderr)
        sys.exit(1)
    source, target, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

    design = netlist.read(source)
    directions, _ = netlist.read_pin_directions(lef_paths)
    scan_flops = sorted(name for name, instance in design.instances.items()
                        if check_hold_fix.is_scan_flop(directions, instance.cell)
                        and instance.pins.get("SI") is not None and not netlist.is_constant(instance.pins["SI"])
                        and not name.startswith("spare_"))
    if len(scan_flops) < PADDED_INPUTS:
        print(f"{source} has {len(scan_flops)} scan inputs on a net, fewer than {PADDED_INPUTS}", file=sys.stderr)
        sys.exit(1)
    numbers = [int(name[4:]) for name in design.instances if re.fullmatch(r"hold\d+", name)]
    first = max(numbers, default=0) + 1

    with open(source) as netlist_file:
        text = netlist_file.read()
    wires = []
    cells = []
    step = len(scan_flops) // PADDED_INPUTS
    for count, flop in enumerate(scan_flops[::step][:PADDED_INPUTS]):
        name = f"hold{first + count}"
        net = f"{name}_padded"
        pattern = re.escape("\\" + flop) + r"\s" if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", flop) else \
            r"\b" + re.escape(flop) + r"\s*\("
        start = re.search(pattern, text)
        scan_input = re.compile(r"\.SI\(([^)]*)\)").search(text, start.end()) if start else None
        if scan_input is None:
            print(f"no scan input of {flop} in {source}", file=sys.stderr)
            sys.exit(1)
        cells.append(f" {BUFFER_CELL} {name} (.A({scan_input.group(1).strip()}),\n    .Y({net}));\n")
        wires.append(f" wire {net};\n")
        text = text[:scan_input.start()] + f".SI({net})" + text[scan_input.end():]

    end = text.rindex("endmodule")
    header_end = text.index(";", text.index("module")) + 1
    text = text[:header_end] + "\n" + "".join(wires) + text[header_end:end] + "".join(cells) + text[end:]
    with open(target, "w") as padded:
        padded.write(text)
    print(f"{PADDED_INPUTS} scan inputs padded with one hold buffer each, hold{first} to hold{first + PADDED_INPUTS - 1}")


if __name__ == "__main__":
    main()
