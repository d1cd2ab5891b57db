#!/usr/bin/env python3
# usage: spare_input_untied.py FINAL.def CHANGE_LIST OUT.def
# Writes a copy of the layout in which input A of the first spare NAND2 that the change list does not take has
# left its group's tie net for the net of the neighbouring group's tie cell.
import re
import sys

if len(sys.argv) != 4:
    print("usage: spare_input_untied.py FINAL.def CHANGE_LIST OUT.def", file=sys.stderr)
    sys.exit(2)
taken = {line.split()[1] for line in open(sys.argv[2]) if line.startswith("cell ")}
text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

groups = sorted({int(group) for group in re.findall(r"\( spare_g(\d+)_tie L \)", nets)})
group = next(group for group in groups if f"spare_g{group}_nand2_0" not in taken)
other = groups[(groups.index(group) + 1) % len(groups)]
cell = f"spare_g{group}_nand2_0"
token = f" ( {cell} A )"
own = re.search(rf"\n\s*- spare_g{group}_tie_net .*?;", nets, flags=re.S)
if own is None or token not in own.group(0):
    print(f"spare_input_untied: {cell} A is not on spare_g{group}_tie_net", file=sys.stderr)
    sys.exit(1)
nets = nets[:own.start()] + own.group(0).replace(token, "", 1) + nets[own.end():]
target = f"- spare_g{other}_tie_net"
nets = nets.replace(target, target + token, 1)
with open(sys.argv[3], "w") as output:
    output.write(text[:start] + nets + text[end:])
print(f"{cell} A moved from spare_g{group}_tie_net to spare_g{other}_tie_net")
