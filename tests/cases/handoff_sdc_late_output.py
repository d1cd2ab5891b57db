#!/usr/bin/env python3
import re
import sys

# Deliberate test fault: the delivered constraints give feat_ready a -max output delay 300 ps higher, more than
# its setup slack at any corner.
RAISED_PORT = "feat_ready"
RAISE_PS = 300.0


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_sdc_late_output.py SDC FAULTY_SDC", file=sys.stderr)
        sys.exit(1)
    source, target = sys.argv[1], sys.argv[2]

    delay = re.compile(rf"^(set_output_delay .*-max (?:\[expr \{{)?)(-?[0-9.]+)(.*\[get_ports \{{?{RAISED_PORT}\}}?\]\s*)$")
    with open(source) as constraints:
        lines = constraints.readlines()
    raised = []
    for number, line in enumerate(lines):
        match = delay.match(line)
        if match:
            budget = float(match.group(2))
            lines[number] = f"{match.group(1)}{budget + RAISE_PS:g}{match.group(3)}"
            raised.append(budget)
    if len(raised) != 1:
        print(f"{source} has {len(raised)} -max output delays of {RAISED_PORT} alone, not one", file=sys.stderr)
        sys.exit(1)
    with open(target, "w") as faulty:
        faulty.writelines(lines)
    print(f"the -max output delay of {RAISED_PORT} raised from {raised[0]:g} to {raised[0] + RAISE_PS:g} ps")


if __name__ == "__main__":
    main()
