#!/usr/bin/env python3
# usage: liberty_changes.py BEFORE.lib AFTER.lib
# Lists the pins of a block's timing view whose arcs or limits differ between two releases by more than half a
# picosecond (or femtofarad), with the largest difference of each table, so that the integration notes can name
# what chip timing sees change.
import re
import sys

TOLERANCE = 0.5


def fail(message):
    print(f"FAIL liberty changes: {message}")
    sys.exit(1)


def read(path):
    text = open(path).read()
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.MULTILINE)]
    if not starts:
        fail(f"no pins in {path}")
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        tables = {}
        for key, value in re.findall(r"^\s*(capacitance|max_transition|max_capacitance)\s*:\s*([-0-9.eE]+)\s*;", body, re.MULTILINE):
            tables[key] = [float(value)]
        for number, arc in enumerate(re.split(r"\btiming\(\)\s*\{", body)[1:]):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            early = "early" if "sdf_cond" in arc else "late"
            for table, values in re.findall(r"(\w+)\(\w+\)\s*\{\s*values\(([^;]*)\);", arc):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)]
                key = f"{related.group(1) if related else '-'} {kind.group(1) if kind else '-'} {early} {table}"
                tables[key] = numbers
        pins[name] = tables
    return pins


def main():
    if len(sys.argv) != 3:
        fail("usage: liberty_changes.py BEFORE.lib AFTER.lib")
    before = read(sys.argv[1])
    after = read(sys.argv[2])
    if set(before) != set(after):
        fail(f"the pins differ: {sorted(set(before) ^ set(after))[:5]}")
    changed = 0
    largest_elsewhere = 0.0
    kinds = {}
    for pin in sorted(before):
        differences = []
        for key in sorted(set(before[pin]) | set(after[pin])):
            old = before[pin].get(key)
            new = after[pin].get(key)
            if old is None or new is None or len(old) != len(new):
                differences.append((key, None))
                continue
            largest = max(abs(a - b) for a, b in zip(old, new))
            signed = max((b - a for a, b in zip(old, new)), key=abs)
            if largest > TOLERANCE:
                differences.append((key, signed))
                kind = kind_of(key)
                low, high, pins = kinds.get(kind, ((0.0, ""), (0.0, ""), set()))
                if signed < low[0]:
                    low = (signed, pin)
                if signed > high[0]:
                    high = (signed, pin)
                kinds[kind] = (low, high, pins | {pin})
            else:
                largest_elsewhere = max(largest_elsewhere, largest)
        if differences:
            changed += 1
            print(f"{pin}: " + "; ".join(f"{key} {'added or removed' if value is None else f'{value:+.2f}'}" for key, value in differences))
    for kind in sorted(kinds):
        (low, low_pin), (high, high_pin), pins = kinds[kind]
        print(f"by kind: {kind}: {len(pins)} pins, from {low:+.2f} ({low_pin or 'none'}) to {high:+.2f} ({high_pin or 'none'})")
    print(f"pins changed: {changed} of {len(before)}; elsewhere every figure within {largest_elsewhere:.2f}")


# the kind of a table, for the summary: an arc's type and whether it gives a delay, a transition or a constraint
def kind_of(key):
    words = key.split()
    if len(words) < 4:
        return words[0]
    timing_type, table = words[1], words[3]
    if "transition" in table:
        return f"{timing_type} output transition"
    return f"{timing_type} {'constraint' if 'constraint' in table else 'delay'}"


if __name__ == "__main__":
    main()
