#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import check_scan_shift
import netlist

# Deliberate test fault: chain 5 is cut at its 300th flop, whose scan input is tied low.
BROKEN_CHAIN = 5
BROKEN_POSITION = 299


def main():
    if len(sys.argv) < 4:
        print("usage: scan_chain_break.py NETLIST BROKEN_NETLIST LEF...", file=sys.stderr)
        sys.exit(1)
    source, target, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

    design = netlist.read(source)
    directions, _ = netlist.read_pin_directions(lef_paths)
    chain = check_scan_shift.trace_chain(netlist.Connectivity(design, directions), BROKEN_CHAIN)
    if "broken" in chain or len(chain["flops"]) <= BROKEN_POSITION:
        print(f"chain {BROKEN_CHAIN} is not whole in {source}", file=sys.stderr)
        sys.exit(1)
    flop = chain["flops"][BROKEN_POSITION]

    with open(source) as netlist_file:
        text = netlist_file.read()
    name = re.escape("\\" + flop) + r"\s" if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", flop) else \
        r"\b" + re.escape(flop) + r"\s*\("
    start = re.search(name, text)
    scan_input = re.compile(r"\.SI\([^)]*\)").search(text, start.end()) if start else None
    if scan_input is None:
        print(f"no scan input of {flop} in {source}", file=sys.stderr)
        sys.exit(1)

    with open(target, "w") as broken:
        broken.write(text[:scan_input.start()] + ".SI(1'b0)" + text[scan_input.end():])
    print(f"chain {BROKEN_CHAIN} cut at {flop}, flop {BROKEN_POSITION + 1} of {len(chain['flops'])}")


if __name__ == "__main__":
    main()
