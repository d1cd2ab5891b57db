#!/usr/bin/env python3
import re
import sys

# Deliberate test fault: the spare group nearest the register port's cells is taken out, with its cells, its
# tie net and its pins on the clock nets.
PREFIX = "u_regs"


def fail(message):
    print(f"spare group removed: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: spare_group_removed.py FINAL.def OUT.def")
    with open(sys.argv[1]) as source:
        lines = source.readlines()

    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        fail("no UNITS DISTANCE MICRONS")
    start = next((index for index, line in enumerate(lines) if re.match(r"^COMPONENTS\s+\d+", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if start is None or end is None:
        fail("no COMPONENTS section")

    # lower-left corners are near enough to pick the group
    location = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    registers = []
    groups = {}
    for line in lines[start + 1:end]:
        match = location.match(line)
        if not match:
            continue
        name, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        if name.startswith(PREFIX):
            registers.append((x, y))
        group = re.match(r"^(spare_g\d+)_", name)
        if group:
            groups.setdefault(group.group(1), []).append((x, y))
    if not registers or not groups:
        fail(f"no {PREFIX} cells or no spare groups")
    port_x = sum(x for x, _ in registers) / len(registers)
    port_y = sum(y for _, y in registers) / len(registers)

    def distance(group):
        points = groups[group]
        return abs(sum(x for x, _ in points) / len(points) - port_x) + abs(sum(y for _, y in points) / len(points) - port_y)

    victim = min(sorted(groups), key=distance)
    member = re.compile(r"\b%s_\w+" % re.escape(victim))

    out = []
    removed = 0
    section = None
    skipping = False
    for line in lines:
        text = line.strip()
        if re.match(r"^COMPONENTS\s+\d+", text):
            section = "components"
        elif re.match(r"^NETS\s+\d+", text):
            section = "nets"
        elif text.startswith("END "):
            section = None
        if section == "components" and text.startswith("- ") and text.split()[1].startswith(victim + "_"):
            removed += 1
            skipping = not text.endswith(";")
            continue
        if skipping:
            skipping = not text.endswith(";")
            continue
        if section == "nets" and text.startswith("- ") and text.split()[1] == f"{victim}_tie_net":
            skipping = not text.endswith(";")
            out.append(None)
            continue
        if section == "nets":
            line = re.sub(r"\(\s*%s\s+\S+\s*\)\s*" % member.pattern, "", line)
        out.append(line)

    text = "".join(line for line in out if line is not None)
    text = re.sub(r"^COMPONENTS\s+(\d+)\s*;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;", text,
                  count=1, flags=re.MULTILINE)
    dropped_nets = out.count(None)
    text = re.sub(r"^NETS\s+(\d+)\s*;", lambda match: f"NETS {int(match.group(1)) - dropped_nets} ;", text,
                  count=1, flags=re.MULTILINE)
    with open(sys.argv[2], "w") as copy:
        copy.write(text)
    print(f"spare group removed: {victim}, {removed} cells and {dropped_nets} net, "
          f"{distance(victim) / units:.1f} um from the register port")


if __name__ == "__main__":
    main()
