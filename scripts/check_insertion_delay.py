#!/usr/bin/env python3
import os
import re
import sys

# release 1.3's mean clock arrival at the registers (run r23), against which the grade states its change
REFERENCE_PS = {"SS": 438.7, "TT": 313.8, "FF": 242.1}

MEASURED = re.compile(r"^INSERTION DELAY (SS|TT|FF) clk: (-?[0-9.]+) ps early, (-?[0-9.]+) ps late, (-?[0-9.]+) ps mean, "
                      r"(\d+) registers, (\d+) of them spare$")
REFERENCE_LINE = re.compile(r"^(SS|TT|FF)\s+(-?[0-9.]+)$")


def fail(message):
    print(f"FAIL insertion delay: {message}")
    sys.exit(1)


# a reference file holds one line a corner, CORNER PICOSECONDS, and may have comment lines
def read_reference(path):
    reference = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the reference {path} ({error})")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = REFERENCE_LINE.match(line)
        if not match or match.group(1) in reference:
            fail(f"{path}:{number}: unreadable reference line '{line}'")
        reference[match.group(1)] = float(match.group(2))
    if set(reference) != set(REFERENCE_PS):
        fail(f"{path} gives corners {sorted(reference)}, not SS, TT and FF")
    return reference


def read_session(folder, corner):
    log = os.path.join(folder, f"{corner}.log")
    status_file = os.path.join(folder, f"{corner}.status")
    try:
        lines = open(log).read().splitlines()
        status = open(status_file).read().strip()
    except OSError as error:
        fail(f"the session at {corner} left no log or status ({error})")
    if status != "0":
        fail(f"the session at {corner} ended with status {status}{' (time-out)' if status == '124' else ''}")
    found = []
    for line in lines:
        if line.startswith(("Error", "[ERROR")):
            fail(f"{log}: {line}")
        if line.startswith("INSERTION DELAY"):
            match = MEASURED.match(line)
            if not match or match.group(1) != corner:
                fail(f"{log}: unreadable line '{line}'")
            found.append(match)
    if len(found) != 1:
        fail(f"{log} holds {len(found)} measurements, not one")
    match = found[0]
    return float(match.group(2)), float(match.group(3)), float(match.group(4)), int(match.group(5)), int(match.group(6))


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: check_insertion_delay.py FOLDER [REFERENCE]")
    folder = sys.argv[1]
    reference = read_reference(sys.argv[2]) if len(sys.argv) == 3 else REFERENCE_PS

    for corner in ("SS", "TT", "FF"):
        early, late, mean, registers, spares = read_session(folder, corner)
        offset = mean - reference[corner]
        print(f"PASS insertion delay {corner}: {mean:.1f} ps ({early:.1f} early, {late:.1f} late, "
              f"{registers} registers, {spares} spare), release 1.3 {reference[corner]:.1f} ps, change {offset:+.1f} ps")


if __name__ == "__main__":
    main()
