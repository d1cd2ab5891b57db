#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import check_insertion_delay

# Deliberate test fault: a reference 20 ps later than the layout's own mean clock arrival at every corner.
SHIFT_PS = 20.0


def main():
    if len(sys.argv) != 3:
        print("usage: insertion_delay_late_reference.py FOLDER REFERENCE", file=sys.stderr)
        sys.exit(1)
    folder, target = sys.argv[1:]
    with open(target, "w") as reference:
        reference.write(f"# the layout's mean clock arrival at the registers, {SHIFT_PS:g} ps later\n")
        for corner in ("SS", "TT", "FF"):
            mean = check_insertion_delay.read_session(folder, corner)[2]
            reference.write(f"{corner} {mean + SHIFT_PS:.1f}\n")
    print(f"reference {SHIFT_PS:g} ps later than the layout at SS, TT and FF, into {os.path.basename(target)}")


if __name__ == "__main__":
    main()
