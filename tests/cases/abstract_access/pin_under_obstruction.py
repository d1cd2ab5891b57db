#!/usr/bin/env python3
import sys

# Deliberate test fault: the clock pin leaves the north edge and lies 5 um inside the block, under the obstruction.
MOVED_PIN = "clk"
DEPTH = 5.0


def main():
    if len(sys.argv) != 3:
        print("usage: pin_under_obstruction.py LEF FAULTY_LEF", file=sys.stderr)
        sys.exit(1)
    source, target = sys.argv[1], sys.argv[2]

    lines = open(source).read().splitlines(keepends=True)
    height = None
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) == 5:
            height = float(words[3])
        if words == ["PIN", MOVED_PIN]:
            inside = True
        elif inside and words == ["END", MOVED_PIN]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x_min, y_min, x_max, y_max = (float(word) for word in words[1:5])
            if height is None or abs(y_max - height) > 1e-6:
                print(f"pin {MOVED_PIN} of {source} is not on the north edge", file=sys.stderr)
                sys.exit(1)
            indent = line[: len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {x_min:g} {y_min - DEPTH:g} {x_max:g} {y_max - DEPTH:g} ;\n"
            moved += 1

    if moved != 1:
        print(f"pin {MOVED_PIN} of {source} has {moved} shapes, not one", file=sys.stderr)
        sys.exit(1)
    with open(target, "w") as faulty:
        faulty.writelines(lines)
    print(f"pin {MOVED_PIN} moved {DEPTH:g} um inside the edge")


if __name__ == "__main__":
    main()
