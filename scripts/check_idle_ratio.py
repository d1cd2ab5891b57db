#!/usr/bin/env python3
import json
import os
import re
import sys

import netlist

# the specification's limit: standard-cell power while idle against full load
IDLE_RATIO_LIMIT_PERCENT = 15.0
MIN_ANNOTATED_PERCENT = 95.0

FIGURE = re.compile(r"^FIGURE (active_start_ns|active_end_ns|idle_start_ns|idle_end_ns) (\d+)$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ (\d+)\))? \(TC (\d+)\)")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} idle power ratio: {message}")
    sys.exit(0 if passed else 1)


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# The windows come from the bench's FIGURE lines, or from a file of the same lines.
def windows(source, folder):
    figures = {}
    with open(source) as lines:
        for line in lines:
            match = FIGURE.match(line.strip())
            if match:
                figures[match.group(1)] = int(match.group(2))
    names = ["active_start_ns", "active_end_ns", "idle_start_ns", "idle_end_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        finish(False, f"{source} gives no {', '.join(missing)}")
    for start, end in (("active_start_ns", "active_end_ns"), ("idle_start_ns", "idle_end_ns")):
        if figures[end] <= figures[start]:
            finish(False, f"{start} {figures[start]} is not before {end} {figures[end]}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "windows.json"), "w") as record:
        json.dump(figures, record, indent=1)
    for window in ("active", "idle"):
        # The runs count in picoseconds, the bench's time precision.
        with open(os.path.join(folder, f"{window}.window"), "w") as bounds:
            bounds.write(f"{figures[window + '_start_ns'] * 1000} {figures[window + '_end_ns'] * 1000}\n")
    print(f"windows: active {figures['active_start_ns']} to {figures['active_end_ns']} ns, "
          f"idle {figures['idle_start_ns']} to {figures['idle_end_ns']} ns")


# net records of the design's own level, without those inside the memory models
def read_net_activity(path, depth):
    nets = {}
    duration = None
    timescale = None
    open_forms = []
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                timescale = " ".join(text.strip("()").split()[1:])
            elif text.startswith(("(SAIFILE", "(INSTANCE")) or text in ("(NET", "(PORT"):
                open_forms.append(text.split()[0])
            elif text == ")":
                if not open_forms:
                    raise ValueError(f"{path} closes more forms than it opens")
                open_forms.pop()
            elif open_forms and open_forms[-1] == "(NET" and open_forms.count("(INSTANCE") == depth:
                match = SAIF_NET.match(text)
                if not match:
                    raise ValueError(f"unparsed line in {path}: {text[:80]}")
                nets[plain_name(match.group(1))] = [int(value or 0) for value in match.groups()[1:]]
    if duration is None or timescale is None or not nets:
        raise ValueError(f"{path} holds no duration, time scale or nets")
    return nets, duration, timescale


# The simulator writes one record for each net. The timer takes activity by pin, so each net's record is
# copied to every cell pin on that net, and the ports keep theirs.
def pin_activity(netlist_path, net_saif, pin_saif, lef_paths):
    design = netlist.read(netlist_path)
    directions, _ = netlist.read_pin_directions(lef_paths)
    nets, duration, timescale = read_net_activity(net_saif, 2)

    def record(name, values):
        t0, t1, tx, tz, tc = values
        return f"({saif_name(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"

    covered = 0
    missing = set()
    with open(pin_saif, "w") as output:
        output.write(f"(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n"
                     f"(TIMESCALE {timescale})\n(DURATION {duration})\n(INSTANCE nvc_tb\n(INSTANCE dut\n(NET\n")
        for port in design.ports:
            if port in nets:
                output.write(record(port, nets[port]) + "\n")
            else:
                missing.add(port)
        output.write(")\n")
        for instance in design.instances.values():
            cell_pins = directions.get(instance.cell, {})
            rows = []
            for pin, net in instance.pins.items():
                if net is None or netlist.is_constant(net) or cell_pins.get(pin) not in ("input", "output"):
                    continue
                if net in nets:
                    rows.append(record(pin, nets[net]))
                    covered += 1
                else:
                    missing.add(net)
            if rows:
                output.write(f"(INSTANCE {saif_name(instance.name)}\n(PORT\n" + "\n".join(rows) + "\n)\n)\n")
        output.write(")\n)\n)\n")
    print(f"activity: {covered} cell pins from {len(nets)} nets over {duration} ({timescale}); "
          f"{len(missing)} nets and ports without a record")


def read_power(log_path):
    results = {}
    window = None
    ended = False
    with open(log_path) as log:
        for line in log:
            text = line.strip()
            if text.startswith("WINDOW ") and text.endswith(" BEGIN"):
                window = text.split()[1]
                results[window] = {"groups": {}}
            elif text.startswith("WINDOW ") and text.endswith(" END"):
                window = None
            elif text == "WINDOWS END":
                ended = True
            elif window:
                match = POWER_ROW.match(text)
                if match:
                    results[window]["groups"][match.group(1)] = float(match.group(5))
                words = text.split()
                if len(words) == 2 and words[0] in ("saif", "unannotated") and words[1].isdigit():
                    results[window][words[0]] = int(words[1])
    if not ended:
        raise ValueError("the power session did not finish")
    return results


def judge(folder, log_path, status):
    try:
        with open(os.path.join(folder, "windows.json")) as record:
            figures = json.load(record)
    except (OSError, ValueError) as error:
        finish(False, f"no windows ({error})")

    problems = []
    for window in ("active", "idle"):
        end = figures[f"{window}_end_ns"] * 1000
        try:
            with open(os.path.join(folder, f"{window}.end")) as lines:
                ending = lines.read().strip()
            with open(os.path.join(folder, f"{window}.log")) as lines:
                bench_failures = [line.strip() for line in lines if "BENCH FAIL" in line]
        except OSError as error:
            problems.append(f"the {window} run left no result ({error})")
            continue
        # The run stops at its last event before the cut, which is less than half a clock period earlier.
        reached = re.match(r"^reached (\d+)$", ending)
        if not reached or not end - 1000 < int(reached.group(1)) <= end:
            problems.append(f"the {window} run {ending}, not at the end of its window at {end} ps")
        problems.extend(f"the {window} run: {line}" for line in bench_failures[:5])
    if status != "0":
        problems.append(f"the power session exited with status {status}{' (time-out)' if status == '124' else ''}")
    if problems:
        for problem in problems:
            print(problem)
        finish(False, "the windows were not simulated and measured")

    try:
        results = read_power(log_path)
    except (OSError, ValueError) as error:
        finish(False, f"cannot read the power report ({error})")

    cell_power = {}
    for window in ("active", "idle"):
        result = results.get(window, {})
        groups = result.get("groups", {})
        if "Total" not in groups or "Macro" not in groups or "saif" not in result or "unannotated" not in result:
            finish(False, f"the {window} window's report has no total, macro or annotation line")
        annotated = 100.0 * result["saif"] / (result["saif"] + result["unannotated"])
        cell_power[window] = groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
        start, end = figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]
        print(f"{window:6} {start:>7} to {end:>7} ns: standard cells {1000 * cell_power[window]:.3f} mW "
              f"(clock {1000 * groups.get('Clock', 0.0):.3f}, sequential {1000 * groups.get('Sequential', 0.0):.3f}, "
              f"combinational {1000 * groups.get('Combinational', 0.0):.3f}), macros {1000 * groups['Macro']:.3f} mW, "
              f"{annotated:.1f}% of pins annotated")
        if annotated < MIN_ANNOTATED_PERCENT:
            finish(False, f"only {annotated:.1f}% of the pins have activity from the {window} window")

    if cell_power["active"] <= 0.0:
        finish(False, "no standard-cell power in the active window")
    ratio = 100.0 * cell_power["idle"] / cell_power["active"]
    figure = (f"{ratio:.2f}% ({1000 * cell_power['idle']:.3f} mW idle against {1000 * cell_power['active']:.3f} mW "
              f"active, standard cells at the typical corner), limit {IDLE_RATIO_LIMIT_PERCENT:g}%")
    finish(ratio <= IDLE_RATIO_LIMIT_PERCENT, figure)


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else None
    try:
        if command == "windows" and len(sys.argv) == 4:
            windows(sys.argv[2], sys.argv[3])
        elif command == "pins" and len(sys.argv) >= 6:
            pin_activity(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
        elif command == "judge" and len(sys.argv) == 5:
            judge(*sys.argv[2:])
        else:
            finish(False, "usage: check_idle_ratio.py windows BENCH_LOG FOLDER | pins NETLIST NET_SAIF PIN_SAIF LEF... | "
                          "judge FOLDER POWER_LOG EXIT_STATUS")
    except (OSError, ValueError, netlist.NetlistError) as error:
        finish(False, f"cannot run ({error})")


if __name__ == "__main__":
    main()
