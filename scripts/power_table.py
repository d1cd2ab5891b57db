#!/usr/bin/env python3
import json
import os
import re
import sys

from check_idle_ratio import MIN_ANNOTATED_PERCENT, POWER_ROW, plain_name

CORNERS = ("SS", "TT", "FF")
WINDOWS = ("active", "idle")

# the specification's idle figure for one SRAM macro, and the read energy that each macro's Liberty
# charges on every clock edge that reaches it
MACRO_IDLE_MW = 0.4
MACRO_EDGE_PJ = 1.345

MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
READ_TOLERANCE = 0.05

MACRO_INSTANCE = re.compile(r"^\s*(fakeram\S*|fakeregfile\S*)\s+(\S+)\s*\(")


def fail(message):
    print(f"FAIL power table: {message}")
    sys.exit(1)


def read_windows(folder):
    try:
        with open(os.path.join(folder, "windows.json")) as record:
            figures = json.load(record)
    except (OSError, ValueError) as error:
        fail(f"no windows in {folder} ({error})")
    for window in WINDOWS:
        end_ps = figures[f"{window}_end_ns"] * 1000
        try:
            with open(os.path.join(folder, f"{window}.end")) as lines:
                ending = [line.strip() for line in lines if line.strip()]
            with open(os.path.join(folder, f"{window}.log")) as lines:
                bench_failures = [line.strip() for line in lines if "BENCH FAIL" in line]
        except OSError as error:
            fail(f"the {window} run left no result ({error})")
        reached = [int(line.split()[1]) for line in ending if re.match(r"^reached \d+$", line)]
        # a run stops at its last event before the cut, less than half a clock period earlier
        if len(reached) != 1 or not end_ps - 1000 < reached[0] <= end_ps:
            ended = ending[-1] if ending else "gave no end"
            fail(f"the {window} run {ended}, not at the end of its window at {end_ps} ps")
        if bench_failures:
            fail(f"the {window} run: {bench_failures[0]}")
        if not os.path.isfile(os.path.join(folder, f"{window}_pins.saif")):
            fail(f"{folder} has no {window}_pins.saif")
    return figures


def read_session(path, status_path):
    try:
        with open(status_path) as lines:
            status = lines.read().strip()
        with open(path) as lines:
            text = lines.read().splitlines()
    except OSError as error:
        fail(f"cannot read the power session ({error})")
    if status != "0":
        fail(f"the power session {path} exited with status {status}{' (time-out)' if status == '124' else ''}")
    results = {}
    window = None
    parasitics = None
    ended = False
    for line in text:
        words = line.split()
        if line.startswith("PARASITICS "):
            parasitics = words[1]
        elif len(words) == 3 and words[0] == "WINDOW" and words[2] == "BEGIN":
            window = words[1]
            results[window] = {"groups": {}}
        elif len(words) == 3 and words[0] == "WINDOW" and words[2] == "END":
            window = None
        elif line.strip() == "WINDOWS END":
            ended = True
        elif window:
            match = POWER_ROW.match(line.strip())
            if match:
                results[window]["groups"][match.group(1)] = [float(value) * 1000 for value in match.groups()[1:]]
            elif len(words) == 2 and words[0] in ("saif", "unannotated") and words[1].isdigit():
                results[window][words[0]] = int(words[1])
    if not ended:
        fail(f"the power session {path} did not finish")
    if parasitics is None:
        fail(f"the power session {path} names no parasitics")
    for window in WINDOWS:
        result = results.get(window)
        if not result or not {"Total", "Macro"} <= set(result["groups"]) or not {"saif", "unannotated"} <= set(result):
            fail(f"the {window} report of {path} has no total, macro or annotation line")
        annotated = 100.0 * result["saif"] / max(1, result["saif"] + result["unannotated"])
        if annotated < MIN_ANNOTATED_PERCENT:
            fail(f"only {annotated:.1f}% of the pins have activity in the {window} report of {path}")
        result["annotated"] = annotated
    return results, parasitics


def read_macros(netlist_path):
    macros = []
    with open(netlist_path) as lines:
        for line in lines:
            match = MACRO_INSTANCE.match(line)
            if match:
                macros.append(match.group(2).lstrip("\\"))
    if not macros:
        fail(f"{netlist_path} holds no SRAM macros")
    return macros


# clock toggles of the macros and of the block's clock port over a window
def clock_toggles(saif_path, macros):
    wanted = set(macros)
    edges = 0
    port = None
    duration_ns = None
    instance = None
    with open(saif_path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("(TIMESCALE") and text != "(TIMESCALE 1 ps)":
                fail(f"{saif_path} counts in {text[11:-1]}, not in ps")
            elif text.startswith("(DURATION"):
                duration_ns = int(text.split()[1].rstrip(")")) / 1000
            elif text.startswith("(INSTANCE "):
                instance = plain_name(text.split()[1])
            elif text.startswith(tuple(f"({pin} " for pin in MACRO_CLOCK_PINS)) and "(TC " in text:
                count = int(re.search(r"\(TC (\d+)\)", text).group(1))
                if instance == "dut" and text.startswith("(clk "):
                    port = count
                elif instance in wanted:
                    edges += count
    if port is None or not duration_ns:
        fail(f"{saif_path} has no duration or no record of the clock port")
    return edges, port, duration_ns


def milliwatts(value):
    return f"{value:#.3g}" if value < 100 else f"{value:.0f}"


def table(activity, sessions, netlist_path, run, output):
    figures = read_windows(activity)
    macros = read_macros(netlist_path)
    reports = {}
    for corner in CORNERS:
        session = os.path.join(sessions, corner)
        reports[corner] = read_session(f"{session}.log", f"{session}.status")

    # Every session reads the same typical SRAM models. The Liberty charges the reads and its own
    # leakage, and each macro's leakage is raised to the specification's idle figure.
    rows = []
    for corner in CORNERS:
        results, _ = reports[corner]
        for window in WINDOWS:
            groups = results[window]["groups"]
            cells = groups["Total"][3] - groups["Macro"][3] - groups.get("Pad", [0.0] * 4)[3]
            macro = groups["Macro"][0] + groups["Macro"][1] + len(macros) * MACRO_IDLE_MW
            rows.append((corner, window, cells, macro))
        groups = results["idle"]["groups"]
        leakage = groups["Total"][2] - groups["Macro"][2] - groups.get("Pad", [0.0] * 4)[2]
        rows.append((corner, "leakage", leakage, len(macros) * MACRO_IDLE_MW))

    annotated = min(reports[corner][0][window]["annotated"] for corner in CORNERS for window in WINDOWS)
    liberty_leakage = reports["TT"][0]["idle"]["groups"]["Macro"][2] / len(macros)
    if liberty_leakage > MACRO_IDLE_MW:
        fail(f"the SRAM Liberty leaks {liberty_leakage:.4f} mW a macro, more than the specification's idle figure")

    edges, port, duration_ns = clock_toggles(os.path.join(activity, "active_pins.saif"), macros)
    read_mw = edges * MACRO_EDGE_PJ / duration_ns
    tt_read_mw = reports["TT"][0]["active"]["groups"]["Macro"][0]
    # The Liberty's read charge must rest on the macros' clock edges, or the activity missed them.
    if abs(read_mw - tt_read_mw) > READ_TOLERANCE * tt_read_mw:
        fail(f"the macros' clock edges give {read_mw:.3f} mW of reads, the typical report {tt_read_mw:.3f} mW")
    clocked = edges / port

    states = {"active": "active window", "idle": "idle window", "leakage": "leakage"}
    lines = [
        "Power by corner and state",
        "=========================",
        "",
        f"The layout is that of run {run}. The standard cells are reported with the cell libraries of each corner. "
        "Every SRAM figure is an estimate from the typical-only macro models and is the same at every corner.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - corner",
        "     - state",
        "     - standard cells (mW)",
        "     - SRAMs, estimate (mW)",
        "     - block (mW)",
        "     - run",
    ]
    for corner, state, cells, macro in rows:
        cells_text, macro_text, block_text = milliwatts(cells), milliwatts(macro), milliwatts(cells + macro)
        lines += [f"   * - {corner}", f"     - {states[state]}", f"     - {cells_text}", f"     - {macro_text}",
                  f"     - {block_text}", f"     - {run}"]
    lines += [
        "",
        f"The workload's active window runs from {figures['active_start_ns']} to {figures['active_end_ns']} ns and "
        f"its idle window from {figures['idle_start_ns']} to {figures['idle_end_ns']} ns. The activity in {activity} "
        f"annotates at least {annotated:.1f}% of the pins in every report. The parasitics are "
        + ", ".join(f"{reports[corner][1]} ({corner})" for corner in CORNERS) + ".",
        "",
        f"The block holds {len(macros)} SRAM macros. Their Liberty's leakage of {liberty_leakage:.4f} mW a macro is "
        f"replaced by the specification's idle figure of {MACRO_IDLE_MW} mW. In the active window {clocked:.2f} "
        f"macros were clocked a cycle on average ({edges} clock edges at the macros against {port} at the clock "
        f"port). At {MACRO_EDGE_PJ} pJ an edge that is {read_mw:.2f} mW, against {tt_read_mw:.2f} mW of macro "
        "internal power in the typical report.",
        "",
        "The leakage rows hold the standard cells' leakage in the idle window's state and the SRAMs' idle figure.",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as record:
        record.write("\n".join(lines) + "\n")
    for corner, state, cells, macro in rows:
        print(f"{corner} {states[state]:14} standard cells {cells:8.3f} mW, SRAMs (estimate) {macro:7.3f} mW, "
              f"block {cells + macro:8.3f} mW")
    print(f"macro clock edges in the active window {edges}, {read_mw:.3f} mW at {MACRO_EDGE_PJ} pJ, "
          f"typical report {tt_read_mw:.3f} mW macro internal")
    print(f"power table: {output}")


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else None
    try:
        if command == "activity" and len(sys.argv) == 3:
            figures = read_windows(sys.argv[2])
            print(f"activity: active {figures['active_start_ns']} to {figures['active_end_ns']} ns, "
                  f"idle {figures['idle_start_ns']} to {figures['idle_end_ns']} ns, both runs reached their ends")
        elif command == "table" and len(sys.argv) == 7:
            table(*sys.argv[2:])
        else:
            fail("usage: power_table.py activity FOLDER | table ACTIVITY SESSIONS NETLIST RUN OUTPUT")
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot run ({error})")


if __name__ == "__main__":
    main()
