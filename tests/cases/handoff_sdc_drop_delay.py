#!/usr/bin/env python3
import re
import sys

# Deliberate test fault: the delivered constraints lose the output delays of wld_ready.
DROPPED_PORT = "wld_ready"


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_sdc_drop_delay.py SDC FAULTY_SDC", file=sys.stderr)
        sys.exit(1)
    source, target = sys.argv[1], sys.argv[2]

    delay = re.compile(rf"^set_output_delay .*\[get_ports {{?{DROPPED_PORT}}}?\]\s*$")
    with open(source) as constraints:
        lines = constraints.readlines()
    kept = [line for line in lines if not delay.match(line)]
    if len(lines) - len(kept) != 2:
        print(f"{source} has no -max and -min output delay of {DROPPED_PORT} alone", file=sys.stderr)
        sys.exit(1)
    with open(target, "w") as faulty:
        faulty.writelines(kept)
    print(f"the output delays of {DROPPED_PORT} taken out of the constraints")


if __name__ == "__main__":
    main()
