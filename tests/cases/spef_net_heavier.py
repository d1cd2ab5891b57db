#!/usr/bin/env python3
# usage: spef_net_heavier.py IN.spef OUT.spef BASE.def FINAL.def CHANGE_LIST SETUP_SLACK LEF...
# Writes a copy of the parasitics in which the net at the D pin of the register with the least setup slack
# outside the change carries 10 fF more, and prints that pin.
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import change_list  # noqa: E402
import check_untouched_slack as untouched  # noqa: E402
from check_spare_cells import plain, read_def, read_lefs  # noqa: E402

ADDED_PF = 0.010

if len(sys.argv) < 8:
    print("usage: spef_net_heavier.py IN.spef OUT.spef BASE.def FINAL.def CHANGE_LIST SETUP_SLACK LEF...", file=sys.stderr)
    sys.exit(2)
spef_in, spef_out, base_def, final_def, list_path, setup_path = sys.argv[1:7]
masters = read_lefs(sys.argv[7:])
cells, edited = change_list.read(list_path)
endpoints = untouched.read_slack(setup_path)[0]
through = untouched.reached(base_def, edited, endpoints, masters)[0] | untouched.reached(final_def, edited, endpoints, masters)[0]
candidates = sorted((slack, key) for key, slack in endpoints.items()
                    if key not in through and key[0] == "pin" and key[2] == "D" and key[1] not in cells and not math.isinf(slack))
if not candidates:
    print("spef_net_heavier: no register outside the change has a timed D pin", file=sys.stderr)
    sys.exit(1)
slack, (_, instance, pin) = candidates[0]
net = next(name for name, connections in read_def(final_def)[2] if (instance, pin) in connections)

text = open(spef_in).read()
index = next((number for number, name in re.findall(r"^\*(\d+) (\S+)$", text, flags=re.M) if plain(name) == net), None)
if index is None:
    print(f"spef_net_heavier: {net} is not in {spef_in}", file=sys.stderr)
    sys.exit(1)
found = re.search(rf"^\*D_NET \*{index} (\S+)\n(.*?)^\*END$", text, flags=re.M | re.S)
block = found.group(2)
ground = re.search(r"^(\d+ \S+ )(\S+)$", block.split("*CAP\n", 1)[1], flags=re.M)
start = found.start(2) + block.index("*CAP\n") + 5 + ground.start(2)
text = (text[:found.start(1)] + f"{float(found.group(1)) + ADDED_PF:g}" + text[found.end(1):start] +
        f"{float(ground.group(2)) + ADDED_PF:g}" + text[start + len(ground.group(2)):])
with open(spef_out, "w") as output:
    output.write(text)
print(f"spef_net_heavier: net {net} at {instance}/{pin} ({slack:+.1f} ps of setup slack) carries {ADDED_PF * 1000:g} fF "
      "more", file=sys.stderr)
print(f"{instance}/{pin}")
