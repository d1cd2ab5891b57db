#!/usr/bin/env python3
import re
import sys

# the specification's limit, for the phone's standby leakage
SLVT_LIMIT_PERCENT = 28.0

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^(fakeram|fakeregfile)\w*$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} SLVT share: {message}")
    sys.exit(0 if passed else 1)


def read_components(path):
    with open(path) as def_file:
        text = def_file.read()

    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    end = re.search(r"^END COMPONENTS", text, re.MULTILINE)
    if not header or not end or end.start() < header.end():
        raise ValueError("no COMPONENTS section")

    components = []
    for statement in text[header.end():end.start()].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unparsed component: {statement.strip()[:80]}")
        components.append((words[1], words[2]))

    declared = int(header.group(1))
    if len(components) != declared:
        raise ValueError(f"{len(components)} components read, {declared} declared")
    return components


def main():
    if len(sys.argv) != 2:
        finish(False, "usage: check_vt_share.py FINAL.def")

    try:
        components = read_components(sys.argv[1])
    except (OSError, ValueError) as error:
        finish(False, f"cannot read the layout ({error})")

    flavors = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macros = 0
    spares = 0
    unknown = []
    for name, master in components:
        if name.startswith("spare_") and STANDARD_CELL.match(master):
            spares += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        elif MACRO.match(master):
            macros += 1
        elif STANDARD_CELL.match(master):
            flavors[STANDARD_CELL.match(master).group(1)] += 1
        else:
            unknown.append(f"{name} ({master})")

    if unknown:
        finish(False, f"{len(unknown)} instances of unknown masters, such as {', '.join(unknown[:5])}")

    cells = sum(flavors.values())
    if cells == 0:
        finish(False, "the layout has no standard cells")

    for flavor, count in flavors.items():
        print(f"{FLAVOR_NAMES[flavor]:5} {count:7d} {100.0 * count / cells:6.2f}%")
    print(f"fill, tap and decap {physical}, macros {macros}, spare cells {spares}, not counted")

    share = 100.0 * flavors["SL"] / cells
    figure = f"{share:.2f}% ({flavors['SL']} of {cells} standard cells), limit {SLVT_LIMIT_PERCENT:g}%"
    finish(share <= SLVT_LIMIT_PERCENT, figure)


if __name__ == "__main__":
    main()
