#!/usr/bin/env python3
import os
import re
import sys

LIMIT = re.compile(r"^\s*set_max_transition\s+(?:-clock_path\s+([0-9.]+)|([0-9.]+)\s+-clock_path)\s+\[get_clocks\s+\{?clk\}?\]\s*$")
PIN = re.compile(r"^PIN (\S+) (\S+) (\S+) (\S+) (port|buffer|inverter|gate|macro|register|other) ([0-9.]+) (timed|lifted)$")
SINKS = re.compile(r"^SINKS (\d+) missing (\d+)$")
KNOWN = re.compile(r"^(PARASITICS |MISSING |WALK END$)")


def fail(message):
    print(f"FAIL clock-tree slew: {message}")
    sys.exit(1)


def read_limit(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"\\\n", " ", text)
    limits = []
    for line in text.splitlines():
        if "set_max_transition" in line and "-clock_path" in line:
            match = LIMIT.match(line)
            if not match:
                fail(f"{path}: cannot read the limit in '{line.strip()}'")
            limits.append(float(match.group(1) or match.group(2)))
    if len(limits) != 1:
        fail(f"{path} sets {len(limits)} clock-path transition limits on clk, not one")
    return limits[0]


def read_log(path, mode, corner):
    if not os.path.exists(path):
        fail(f"no measurement for {mode} at {corner} ({path})")
    pins = []
    sinks = None
    ended = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("PIN "):
            match = PIN.match(line)
            if not match or match.group(1) != mode or match.group(2) != corner:
                fail(f"{path}:{number}: unreadable line '{line}'")
            pins.append((float(match.group(6)), match.group(3), match.group(4), match.group(5), match.group(7)))
        elif line.startswith("SINKS "):
            match = SINKS.match(line)
            if not match:
                fail(f"{path}:{number}: unreadable line '{line}'")
            sinks = (int(match.group(1)), int(match.group(2)))
        elif line == "WALK END":
            ended = True
        elif line.startswith(("Error", "[ERROR")) or "STA-" in line and "ERROR" in line:
            fail(f"{path}:{number}: {line}")
        elif line.startswith(("PIN", "SINKS", "WALK")) and not KNOWN.match(line):
            fail(f"{path}:{number}: unreadable line '{line}'")
    if not ended or sinks is None:
        fail(f"the measurement for {mode} at {corner} did not finish ({path})")
    if sinks[0] == 0 or sinks[1] != 0:
        fail(f"{mode} at {corner}: {sinks[1]} of {sinks[0]} register and macro clock pins lie off the walk of the tree")
    if not pins:
        fail(f"{mode} at {corner}: no pin measured")
    low = [pin for pin in pins if pin[0] < 0.5]
    if low:
        fail(f"{mode} at {corner}: {len(low)} pins have no transition, first {low[0][1]}")
    return pins, sinks[0]


def main():
    if len(sys.argv) < 5:
        fail("usage: check_clock_tree_slew.py FOLDER SUMMARY MODE=SDC... CORNER...")
    folder, summary = sys.argv[1], sys.argv[2]
    modes = [argument.split("=", 1) for argument in sys.argv[3:] if "=" in argument]
    corners = [argument for argument in sys.argv[3:] if "=" not in argument]
    if not modes or not corners:
        fail("no mode or no corner given")
    status = 0
    rows = []
    for mode, sdc in modes:
        limit = read_limit(sdc)
        for corner in corners:
            pins, sinks = read_log(os.path.join(folder, f"{mode}_{corner}.log"), mode, corner)
            worst = max(pins)
            over = [pin for pin in pins if pin[0] > limit]
            lifted = sum(1 for pin in pins if pin[4] == "lifted")
            kinds = {}
            for pin in pins:
                kinds[pin[3]] = kinds.get(pin[3], 0) + 1
            rows.append((mode, corner, limit, len(pins), sinks, lifted, worst, len(over)))
            counts = ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds))
            print(f"{mode} {corner}: {len(pins)} pins ({counts}), {sinks} clock pins reached, "
                  f"{lifted} read with the case on scan_en lifted; worst {worst[0]:.1f} ps at {worst[1]} ({worst[2]}), "
                  f"limit {limit:g} ps, {len(over)} over")
            for pin in sorted(over, reverse=True)[:10]:
                print(f"  over: {pin[1]} ({pin[2]}) {pin[0]:.1f} ps")
            if over:
                status = 1
    with open(summary, "w") as table:
        table.write("mode\tcorner\tlimit_ps\tpins\tclock_pins\tlifted\tworst_ps\tworst_pin\tworst_cell\tover\n")
        for mode, corner, limit, count, sinks, lifted, worst, over in rows:
            table.write(f"{mode}\t{corner}\t{limit:g}\t{count}\t{sinks}\t{lifted}\t{worst[0]:.2f}\t{worst[1]}\t{worst[2]}\t{over}\n")
    worst = max(rows, key=lambda row: row[6][0])
    if status:
        print(f"FAIL clock-tree slew: {sum(row[7] for row in rows)} pin readings over the limit, worst {worst[6][0]:.1f} ps "
              f"({worst[0]} {worst[1]}, {worst[6][1]})")
    else:
        print(f"PASS clock-tree slew: every pin of the tree within its mode's limit at {', '.join(corners)} in "
              f"{', '.join(mode for mode, _ in modes)}, worst {worst[6][0]:.1f} ps ({worst[0]} {worst[1]}, {worst[6][1]})")
    sys.exit(status)


if __name__ == "__main__":
    main()
