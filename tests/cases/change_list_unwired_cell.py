#!/usr/bin/env python3
# usage: change_list_unwired_cell.py CHANGE_LIST OUT
# Writes a copy of the change list that also takes a spare NOR2 which the layout leaves on its tie net.
import re
import sys

if len(sys.argv) != 3:
    print("usage: change_list_unwired_cell.py CHANGE_LIST OUT", file=sys.stderr)
    sys.exit(2)
lines = open(sys.argv[1]).read().splitlines()
taken = {line.split()[1] for line in lines if line.startswith("cell ")}
groups = sorted({int(group) for name in taken for group in re.findall(r"^spare_g(\d+)_", name)}) or [0]
cell = next(f"spare_g{group}_nor2_{index}" for group in groups + list(range(100)) for index in (1, 0)
            if f"spare_g{group}_nor2_{index}" not in taken)
entry = f"cell {cell} NOR2x1_ASAP7_75t_R A=eco_unwired_a B=eco_unwired_b Y=eco_unwired_y"
cells = [index for index, line in enumerate(lines) if line.startswith("cell ")]
lines.insert(cells[-1] + 1 if cells else 0, entry)
with open(sys.argv[2], "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"the change list takes {cell} too")
