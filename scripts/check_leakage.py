#!/usr/bin/env python3
# usage: check_leakage.py POWER_TABLE.json
# Standard-cell leakage at the slow corner in the idle window, spare cells included, against release 1.1's,
# which the same power table measured on that layout (run r18).
import json
import sys

RELEASE_1_1_MW = 0.752608
LIMIT_MW = RELEASE_1_1_MW


def fail(message):
    print(f"FAIL leakage: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_leakage.py POWER_TABLE.json")
try:
    with open(sys.argv[1]) as record:
        window = json.load(record)["corners"]["SS"]["windows"]["idle"]
    total = float(window["standard_cells"]["leakage"])
    classes = {name: float(part["leakage"]) for name, part in window["leakage_by_vt"].items()}
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read the SS idle window of {sys.argv[1]} ({error})")
if set(classes) != {"RVT", "LVT", "SLVT"} or abs(sum(classes.values()) - total) > 0.005 * total:
    fail(f"the classes {classes} do not add up to the standard cells' {total:.4f} mW")
parts = ", ".join(f"{name} {value:.4f}" for name, value in classes.items())
verdict = "PASS" if total <= LIMIT_MW else "FAIL"
print(f"{verdict} leakage: {total:.4f} mW at SS in the idle window ({parts}), limit {LIMIT_MW:.4f} mW, "
      f"release 1.1's")
sys.exit(0 if verdict == "PASS" else 1)
