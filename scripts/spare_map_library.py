#!/usr/bin/env python3
import gzip
import os
import re
import sys


def fail(message):
    print(f"spare map library: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if "--" not in sys.argv:
        fail("usage: spare_map_library.py FOLDER CELL=FACTOR... -- LIBERTY...")
    split = sys.argv.index("--")
    folder, weights, libraries = sys.argv[1], sys.argv[2:split], sys.argv[split + 1:]
    factors = {}
    for weight in weights:
        cell, _, factor = weight.partition("=")
        try:
            factors[cell] = float(factor)
        except ValueError:
            fail(f"unparsed weight {weight}")
    if not libraries:
        fail("no Liberty files given")

    # The areas are weights for the mapping alone, so the copies serve no timing or power figure.
    found = set()
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for cell, factor in factors.items():
            pattern = re.compile(r"(\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{\s*area\s*:\s*)([0-9.eE+-]+)" % re.escape(cell))
            text, count = pattern.subn(lambda match: f"{match.group(1)}{float(match.group(2)) * factor:.6g}", text)
            if count:
                found.add(cell)
        name = os.path.basename(path)
        with open(os.path.join(folder, name[:-3] if name.endswith(".gz") else name), "w") as copy:
            copy.write(text)

    lacking = sorted(set(factors) - found)
    if lacking:
        fail(f"no area found for {', '.join(lacking)}")
    print(f"spare map library: {len(libraries)} libraries, areas weighted for {', '.join(sorted(found))}")


if __name__ == "__main__":
    main()
