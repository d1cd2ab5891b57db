#!/usr/bin/env python3
import re
import sys

# Deliberate test fault: the chip's fabric takes 60 ps more of the cycle behind the register port's outputs, so
# their -max output delay is raised by that much.
RAISE_PS = 60.0
OUTPUT_DELAY = re.compile(r"^(set_output_delay .*-max (?:\[expr \{)?)([0-9.]+)(.*\[get_ports \{reg_ack reg_rdata\[\*\]\}\]\s*)$")
GROUP_LINE = re.compile(r"^group register_port_out setup (-?[0-9.]+) from ")


def make_sdc(source, target):
    with open(source) as constraints:
        lines = constraints.readlines()
    raised = []
    for number, line in enumerate(lines):
        match = OUTPUT_DELAY.match(line)
        if match:
            budget = float(match.group(2))
            lines[number] = f"{match.group(1)}{budget + RAISE_PS:g}{match.group(3)}"
            raised.append(budget)
    if len(raised) != 1:
        print(f"{source} has {len(raised)} -max output delays of the register port, not one", file=sys.stderr)
        sys.exit(1)
    with open(target, "w") as faulty:
        faulty.writelines(lines)
    print(f"register port output delay raised from {raised[0]:g} to {raised[0] + RAISE_PS:g} ps")


# The worst read data path must lose exactly the raise, so that the fault reached the timer.
def read_slack(path):
    with open(path) as figures:
        found = [float(match.group(1)) for match in map(GROUP_LINE.match, figures) if match]
    if len(found) != 1:
        print(f"{path} gives {len(found)} setup figures of register_port_out, not one", file=sys.stderr)
        sys.exit(1)
    return found[0]


def compare(own, faulty):
    before, after = read_slack(own), read_slack(faulty)
    print(f"register_port_out setup at SS: {before:+.1f} ps with the own constraints, {after:+.1f} ps with the raised delay")
    if abs(before - after - RAISE_PS) > 0.15:
        print(f"the raise of {RAISE_PS:g} ps moved the slack by {before - after:.1f} ps", file=sys.stderr)
        sys.exit(1)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "sdc":
        make_sdc(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "compare":
        compare(sys.argv[2], sys.argv[3])
    else:
        print("usage: port_groups_late_fabric.py sdc SDC FAULTY_SDC | compare OWN_SS.txt FAULTY_SS.txt", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
