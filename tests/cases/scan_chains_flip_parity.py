#!/usr/bin/env python3
import sys

# Deliberate test fault: chain 7 of the scan chain description claims the other inversion, with every flop's
# UNLOAD turned to match, so that only the shift simulation can tell.
FLIPPED_CHAIN = "7"


def main():
    if len(sys.argv) != 2:
        print("usage: scan_chains_flip_parity.py DESCRIPTION", file=sys.stderr)
        sys.exit(1)
    path = sys.argv[1]

    lines = []
    inside = False
    flipped = 0
    with open(path) as description:
        for line in description:
            words = line.split()
            if words[:2] == ["chain", FLIPPED_CHAIN] and len(words) == 6:
                inside = True
                words[5] = str(1 - int(words[5]))
                line = " ".join(words) + "\n"
                flipped += 1
            elif inside and words == ["end", FLIPPED_CHAIN]:
                inside = False
            elif inside and len(words) == 4:
                words[3] = str(1 - int(words[3]))
                line = " ".join(words) + "\n"
            lines.append(line)

    if flipped != 1 or inside:
        print(f"no whole chain {FLIPPED_CHAIN} in {path}", file=sys.stderr)
        sys.exit(1)
    with open(path, "w") as description:
        description.writelines(lines)
    print(f"chain {FLIPPED_CHAIN} of the description given the other inversion")


if __name__ == "__main__":
    main()
