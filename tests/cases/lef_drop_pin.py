#!/usr/bin/env python3
import sys

# Deliberate test fault: the abstract loses the pin of the register port's acknowledge.
DROPPED_PIN = "reg_ack"


def main():
    if len(sys.argv) != 3:
        print("usage: lef_drop_pin.py LEF FAULTY_LEF", file=sys.stderr)
        sys.exit(1)
    source, target = sys.argv[1], sys.argv[2]

    kept = []
    inside = False
    dropped = 0
    with open(source) as lef:
        for line in lef:
            words = line.split()
            if words == ["PIN", DROPPED_PIN]:
                inside = True
                dropped += 1
            if not inside:
                kept.append(line)
            if inside and words == ["END", DROPPED_PIN]:
                inside = False

    if dropped != 1 or inside:
        print(f"no whole pin {DROPPED_PIN} in {source}", file=sys.stderr)
        sys.exit(1)
    with open(target, "w") as faulty:
        faulty.writelines(kept)
    print(f"pin {DROPPED_PIN} taken out of the abstract")


if __name__ == "__main__":
    main()
