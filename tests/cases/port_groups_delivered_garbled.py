#!/usr/bin/env python3
import os
import re
import shutil
import sys

# Deliberate test fault: the SS session with the delivered figures writes the read data's slack with a unit, a
# line that the check must refuse rather than skip.
GARBLED_GROUP = "register_port_out"
GROUP_LINE = re.compile(rf"^(group {GARBLED_GROUP} setup -?[0-9.]+)( from .*)$")


def main():
    if len(sys.argv) != 3:
        print("usage: port_groups_delivered_garbled.py FOLDER FAULTY_FOLDER", file=sys.stderr)
        sys.exit(1)
    source, target = sys.argv[1], sys.argv[2]

    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    figures = os.path.join(target, "SS.delivered.txt")
    with open(figures) as stream:
        lines = stream.readlines()
    garbled = 0
    for number, line in enumerate(lines):
        match = GROUP_LINE.match(line.rstrip("\n"))
        if match:
            lines[number] = f"{match.group(1)} ps{match.group(2)}\n"
            garbled += 1
    if garbled != 1:
        print(f"{figures} has {garbled} setup lines of {GARBLED_GROUP}, not one", file=sys.stderr)
        sys.exit(1)
    with open(figures, "w") as stream:
        stream.writelines(lines)
    print(f"the {GARBLED_GROUP} line of {figures} written with a unit")


if __name__ == "__main__":
    main()
