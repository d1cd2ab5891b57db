#!/usr/bin/env python3
import json
import os
import re
import sys

from check_idle_ratio import MIN_ANNOTATED_PERCENT, POWER_ROW, plain_name

CORNERS = ("SS", "TT", "FF")
WINDOWS = ("active", "idle")
COMPONENTS = ("internal", "switching", "leakage", "total")

# the specification's idle figure for one SRAM macro, and the read energy that each macro's Liberty
# charges on every clock edge that reaches it
MACRO_IDLE_MW = 0.4
MACRO_EDGE_PJ = 1.345

MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
READ_TOLERANCE = 0.05

MACRO_INSTANCE = re.compile(r"^\s*(fakeram\S*|fakeregfile\S*)\s+(\S+)\s*\(")

# parts of the standard cells, each cell in exactly one
PARTS = ("clock", "sequential", "combinational", "hold_scan", "hold_data", "lockup_latch", "spare")
HOLD_FIX = ("hold_scan", "hold_data", "lockup_latch")
TIMER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
PART_TOLERANCE = 0.005
GROUP_TOLERANCE = 1e-4
GROUP_FLOOR_MW = 1e-6

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|DECAP|FILLER)")
TOP_MASTERS = 5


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


def read_cells_line(words, path):
    if len(words) != 9 or words[1] not in PARTS + ("macro",) or words[2] not in TIMER_GROUPS:
        fail(f"unparsed line in {path}: {' '.join(words)[:100]}")
    try:
        powers = [float(value) * 1000 for value in words[5:]]
        return {"part": words[1], "group": words[2], "master": words[3], "cells": int(words[4]),
                **dict(zip(COMPONENTS, powers))}
    except ValueError:
        fail(f"unparsed line in {path}: {' '.join(words)[:100]}")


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
    session = {"windows": {}, "untimed": {}, "scan_input_hold_buffers": None, "parasitics": None}
    results = session["windows"]
    window = None
    ended = False
    for line in text:
        words = line.split()
        if line.startswith("PARASITICS "):
            session["parasitics"] = words[1]
        elif line.startswith("UNTIMED ") and len(words) == 3 and words[2].isdigit():
            session["untimed"][words[1]] = int(words[2])
        elif line.startswith("SCAN_INPUT_HOLD_BUFFERS ") and len(words) == 2 and words[1].isdigit():
            session["scan_input_hold_buffers"] = int(words[1])
        elif len(words) == 3 and words[0] == "WINDOW" and words[2] == "BEGIN":
            window = words[1]
            results[window] = {"groups": {}, "cells": []}
        elif len(words) == 3 and words[0] == "WINDOW" and words[2] == "END":
            window = None
        elif line.strip() == "WINDOWS END":
            ended = True
        elif window:
            match = POWER_ROW.match(line.strip())
            if match:
                results[window]["groups"][match.group(1)] = [float(value) * 1000 for value in match.groups()[1:]]
            elif words and words[0] == "CELLS":
                results[window]["cells"].append(read_cells_line(words, path))
            elif len(words) == 2 and words[0] in ("saif", "unannotated") and words[1].isdigit():
                results[window][words[0]] = int(words[1])
    if not ended:
        fail(f"the power session {path} did not finish")
    if session["parasitics"] is None:
        fail(f"the power session {path} names no parasitics")
    if session["scan_input_hold_buffers"] is None:
        fail(f"the power session {path} gives no count of hold buffers at scan inputs")
    missing_models = [master for master in session["untimed"] if not PHYSICAL_ONLY.match(master)]
    if missing_models:
        fail(f"the power session {path} found no timing model for {', '.join(sorted(missing_models))}")
    for window in WINDOWS:
        result = results.get(window)
        if not result or not {"Total", "Macro"} <= set(result["groups"]) or not {"saif", "unannotated"} <= set(result):
            fail(f"the {window} report of {path} has no total, macro or annotation line")
        annotated = 100.0 * result["saif"] / max(1, result["saif"] + result["unannotated"])
        if annotated < MIN_ANNOTATED_PERCENT:
            fail(f"only {annotated:.1f}% of the pins have activity in the {window} report of {path}")
        result["annotated"] = annotated
        split_cells(result, window, path)
    return session


def add(total, row):
    for component in COMPONENTS:
        total[component] = total.get(component, 0.0) + row[component]
    total["cells"] = total.get("cells", 0) + row["cells"]


def within(value, reference, tolerance, floor=0.0):
    return abs(value - reference) <= max(tolerance * abs(reference), floor)


# The parts must add up to the standard cells' total, and each of the timer's groups to its own row.
def split_cells(result, window, path):
    groups = result["groups"]
    pad = groups.get("Pad", [0.0] * 4)
    standard = {component: groups["Total"][index] - groups["Macro"][index] - pad[index]
                for index, component in enumerate(COMPONENTS)}
    cells = [row for row in result["cells"] if row["part"] != "macro"]
    if not cells:
        fail(f"the {window} report of {path} gives no power of single cells")

    parts = {part: {component: 0.0 for component in COMPONENTS} | {"cells": 0} for part in PARTS}
    vt = {name: {"cells": 0, "leakage": 0.0, "spare_cells": 0, "spare_leakage": 0.0} for name in VT_CLASSES.values()}
    for row in cells:
        add(parts[row["part"]], row)
        suffix = VT_SUFFIX.search(row["master"])
        if not suffix:
            fail(f"{row['master']} in the {window} report of {path} has no threshold-voltage class")
        figure = vt[VT_CLASSES[suffix.group(1)]]
        figure["cells"] += row["cells"]
        figure["leakage"] += row["leakage"]
        if row["part"] == "spare":
            figure["spare_cells"] += row["cells"]
            figure["spare_leakage"] += row["leakage"]

    for component in COMPONENTS:
        summed = sum(part[component] for part in parts.values())
        if not within(summed, standard[component], PART_TOLERANCE):
            fail(f"the parts' {component} power adds up to {summed:.6f} mW in the {window} window of {path}, "
                 f"not to the standard cells' {standard[component]:.6f} mW")
    for group in TIMER_GROUPS:
        if group not in groups:
            fail(f"the {window} report of {path} has no {group} row")
        summed = sum(row["total"] for row in result["cells"] if row["group"] == group)
        if not within(summed, groups[group][3], GROUP_TOLERANCE, GROUP_FLOOR_MW):
            fail(f"the single cells of the {group} group add up to {summed:.6f} mW in the {window} window of {path}, "
                 f"not to the group's {groups[group][3]:.6f} mW")

    result["standard"] = standard
    result["parts"] = parts
    result["vt"] = vt
    result["masters"] = sorted(result.pop("cells"), key=lambda row: -row["total"])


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


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def hold_fix(parts):
    total = {component: 0.0 for component in COMPONENTS} | {"cells": 0}
    for part in HOLD_FIX:
        add(total, parts[part])
    return total


def top_masters(masters, wanted):
    rows = [row for row in masters if row["part"] in wanted]
    merged = {}
    for row in rows:
        add(merged.setdefault(row["master"], {"master": row["master"]}), row)
    total = sum(row["total"] for row in merged.values())
    ranked = sorted(merged.values(), key=lambda row: -row["total"])[:TOP_MASTERS]
    return ranked, total


# The timer gives seven significant digits, which the sums keep.
def rounded(value):
    if isinstance(value, float):
        return float(f"{value:.7g}")
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rounded(item) for item in value]
    return value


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
        results = reports[corner]["windows"]
        for window in WINDOWS:
            groups = results[window]["groups"]
            cells = results[window]["standard"]["total"]
            macro = groups["Macro"][0] + groups["Macro"][1] + len(macros) * MACRO_IDLE_MW
            rows.append((corner, window, cells, macro))
        rows.append((corner, "leakage", results["idle"]["standard"]["leakage"], len(macros) * MACRO_IDLE_MW))

    annotated = min(reports[corner]["windows"][window]["annotated"] for corner in CORNERS for window in WINDOWS)
    liberty_leakage = reports["TT"]["windows"]["idle"]["groups"]["Macro"][2] / len(macros)
    if liberty_leakage > MACRO_IDLE_MW:
        fail(f"the SRAM Liberty leaks {liberty_leakage:.4f} mW a macro, more than the specification's idle figure")

    edges, port, duration_ns = clock_toggles(os.path.join(activity, "active_pins.saif"), macros)
    read_mw = edges * MACRO_EDGE_PJ / duration_ns
    tt_read_mw = reports["TT"]["windows"]["active"]["groups"]["Macro"][0]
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
    ]
    lines += list_table(["corner", "state", "standard cells (mW)", "SRAMs, estimate (mW)", "block (mW)", "run"],
                        [[corner, states[state], milliwatts(cells), milliwatts(macro), milliwatts(cells + macro), run]
                         for corner, state, cells, macro in rows])
    lines += [
        f"The workload's active window runs from {figures['active_start_ns']} to {figures['active_end_ns']} ns and "
        f"its idle window from {figures['idle_start_ns']} to {figures['idle_end_ns']} ns. The activity in {activity} "
        f"annotates at least {annotated:.1f}% of the pins in every report. The parasitics are "
        + ", ".join(f"{reports[corner]['parasitics']} ({corner})" for corner in CORNERS) + ".",
        "",
        f"The block holds {len(macros)} SRAM macros. Their Liberty's leakage of {liberty_leakage:.4f} mW a macro is "
        f"replaced by the specification's idle figure of {MACRO_IDLE_MW} mW. In the active window {clocked:.2f} "
        f"macros were clocked a cycle on average ({edges} clock edges at the macros against {port} at the clock "
        f"port). At {MACRO_EDGE_PJ} pJ an edge that is {read_mw:.2f} mW, against {tt_read_mw:.2f} mW of macro "
        "internal power in the typical report.",
        "",
        "The leakage rows hold the standard cells' leakage in the idle window's state and the SRAMs' idle figure.",
        "",
    ]

    # standard cells by kind
    tt_parts = reports["TT"]["windows"]["active"]["parts"]
    counts = {part: tt_parts[part]["cells"] for part in PARTS}
    hold_cells = hold_fix(tt_parts)["cells"]
    split_rows = []
    for corner in CORNERS:
        for window in WINDOWS:
            result = reports[corner]["windows"][window]
            parts = result["parts"]
            split_rows.append([corner, window] + [milliwatts(parts[part]["total"]) for part in
                              ("clock", "sequential", "combinational")]
                              + [milliwatts(hold_fix(parts)["total"]), milliwatts(parts["spare"]["total"]),
                                 milliwatts(result["standard"]["total"])])
    lines += [
        "Standard cells by kind",
        "----------------------",
        "",
        "Each standard cell is counted in exactly one column, and the columns add up to the standard cells' "
        f"total within {100 * PART_TOLERANCE:g}%.",
        "",
    ]
    lines += list_table(["corner", "window", "clock network (mW)", "sequential (mW)", "combinational (mW)",
                         "hold-fix (mW)", "spare (mW)", "standard cells (mW)"], split_rows)
    lines += [
        "The clock network column is the timer's clock group, which holds every cell whose outputs all lie on a "
        f"clock network, {counts['clock']:,} cells made of the clock tree's buffers and inverters and the clock "
        "gates. A net's switching "
        "power is charged to the cell that drives it, so the clock pins' load is in this column, while the "
        "registers' own internal power at their clock pins is in the sequential column. The sequential column "
        f"holds the {counts['sequential']:,} registers that the timer groups as sequential, and the combinational "
        f"column its {counts['combinational']:,} other cells, both without hold-fix and spare cells. "
        f"There are {hold_cells:,} hold-fix cells and {counts['spare']:,} spare cells. Tap, decap and fill cells "
        "have no timing model and carry no power in the report.",
        "",
    ]

    # hold-fix cells
    scan_drivers = reports["TT"]["scan_input_hold_buffers"]
    hold_titles = {"hold_scan": "hold buffers on scan links", "hold_data": "other hold buffers",
                   "lockup_latch": "lockup latches"}
    hold_rows = []
    for part in HOLD_FIX:
        hold_rows.append([hold_titles[part], f"{counts[part]:,}"] + [
            milliwatts(reports[corner]["windows"][window]["parts"][part]["total"])
            for corner in ("TT", "SS") for window in WINDOWS])
    lines += ["Hold-fix cells", "--------------", ""]
    lines += list_table(["kind", "cells", "TT active (mW)", "TT idle (mW)", "SS active (mW)", "SS idle (mW)"],
                        hold_rows)
    lines += [
        "A hold buffer is on a scan link when its output reaches a register's scan input, directly or through "
        f"further hold buffers. Of these, {scan_drivers:,} drive a scan input themselves.",
        "",
    ]

    # leakage by threshold voltage
    vt_rows = []
    for corner in CORNERS:
        for window in WINDOWS:
            result = reports[corner]["windows"][window]
            vt_rows.append([corner, window] + [milliwatts(result["vt"][name]["leakage"])
                                                        for name in VT_CLASSES.values()]
                           + [milliwatts(result["standard"]["leakage"])])
    vt_counts = reports["TT"]["windows"]["active"]["vt"]
    lines += ["Leakage by threshold voltage", "----------------------------", ""]
    lines += list_table(["corner", "window", "RVT (mW)", "LVT (mW)", "SLVT (mW)", "standard cells (mW)"], vt_rows)
    spare_cells = sum(figure["spare_cells"] for figure in vt_counts.values())
    lines += [
        "The class is that of the master's suffix. The standard cells number "
        + ", ".join(f"{vt_counts[name]['cells']:,} {name}" for name in VT_CLASSES.values())
        + f", of which {spare_cells:,} are spare cells, and their leakage is included in these columns.",
        "",
    ]

    # largest masters
    master_rows = []
    masters = reports["TT"]["windows"]["active"]["masters"]
    for title, wanted in (("clock network", ("clock",)), ("sequential", ("sequential",)),
                          ("combinational", ("combinational",)), ("hold-fix", HOLD_FIX)):
        ranked, total = top_masters(masters, wanted)
        for row in ranked:
            master_rows.append([title, row["master"], f"{row['cells']:,}", milliwatts(row["total"]),
                                f"{100 * row['total'] / total:.1f}" if total else "0.0"])
    lines += ["Largest masters", "---------------", ""]
    lines += [f"The {TOP_MASTERS} masters that draw most in each kind, at TT in the active window.", ""]
    lines += list_table(["kind", "master", "cells", "power (mW)", "share of the kind (%)"], master_rows)

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as record:
        record.write("\n".join(lines).rstrip("\n") + "\n")

    record = {
        "unit": "mW",
        "run": run,
        "activity": activity,
        "windows_ns": figures,
        "macros": len(macros),
        "macro_idle_mw": MACRO_IDLE_MW,
        "macro_liberty_leakage": liberty_leakage,
        "macro_clock_edges": edges,
        "clock_port_edges": port,
        "macro_reads": read_mw,
        "scan_input_hold_buffers": scan_drivers,
        "untimed_cells": reports["TT"]["untimed"],
        "corners": {},
    }
    for corner in CORNERS:
        corner_record = {"parasitics": reports[corner]["parasitics"], "windows": {}}
        for window in WINDOWS:
            result = reports[corner]["windows"][window]
            macro = next(macro for row_corner, state, _, macro in rows if row_corner == corner and state == window)
            corner_record["windows"][window] = {
                "annotated_percent": result["annotated"],
                "timer_groups": {group: dict(zip(COMPONENTS, values)) for group, values in result["groups"].items()},
                "standard_cells": result["standard"],
                "srams_estimate": macro,
                "block": result["standard"]["total"] + macro,
                "parts": result["parts"],
                "hold_fix": hold_fix(result["parts"]),
                "leakage_by_vt": result["vt"],
                "masters": result["masters"],
            }
        corner_record["leakage"] = {"standard_cells": reports[corner]["windows"]["idle"]["standard"]["leakage"],
                                    "srams_estimate": len(macros) * MACRO_IDLE_MW}
        record["corners"][corner] = corner_record
    json_path = os.path.splitext(output)[0] + ".json"
    with open(json_path, "w") as figures_file:
        json.dump(rounded(record), figures_file, indent=1)
        figures_file.write("\n")

    for corner, state, cells, macro in rows:
        print(f"{corner} {states[state]:14} standard cells {cells:8.3f} mW, SRAMs (estimate) {macro:7.3f} mW, "
              f"block {cells + macro:8.3f} mW")
    for corner in CORNERS:
        for window in WINDOWS:
            parts = reports[corner]["windows"][window]["parts"]
            print(f"{corner} {window:6} clock {parts['clock']['total']:7.3f}, sequential "
                  f"{parts['sequential']['total']:7.3f}, combinational {parts['combinational']['total']:7.3f}, "
                  f"hold-fix {hold_fix(parts)['total']:6.3f}, spare {parts['spare']['total']:6.3f} mW")
    print(f"macro clock edges in the active window {edges}, {read_mw:.3f} mW at {MACRO_EDGE_PJ} pJ, "
          f"typical report {tt_read_mw:.3f} mW macro internal")
    print(f"power table: {output}, {json_path}")


# figures of two tables side by side, for a change between layouts
def compare(before_path, after_path):
    with open(before_path) as lines:
        before = json.load(lines)
    with open(after_path) as lines:
        after = json.load(lines)

    def figures(record):
        values = {}
        for corner, corner_record in record["corners"].items():
            for window, result in corner_record["windows"].items():
                values[f"{corner} {window} block"] = result["block"]
                values[f"{corner} {window} standard cells"] = result["standard_cells"]["total"]
                values[f"{corner} {window} standard-cell leakage"] = result["standard_cells"]["leakage"]
                for part in PARTS:
                    values[f"{corner} {window} {part}"] = result["parts"][part]["total"]
                for name, figure in result["leakage_by_vt"].items():
                    values[f"{corner} {window} {name} leakage"] = figure["leakage"]
        first = record["corners"]["TT"]["windows"]["active"]
        for part in PARTS:
            values[f"cells {part}"] = first["parts"][part]["cells"]
        for name, figure in first["leakage_by_vt"].items():
            values[f"cells {name}"] = figure["cells"]
        values["hold buffers driving scan inputs"] = record["scan_input_hold_buffers"]
        return values

    def number(value):
        return "-" if value is None else f"{value:,}" if isinstance(value, int) else f"{value:.4f}"

    old, new = figures(before), figures(after)
    print(f"{'figure':40} {'before':>12} {'after':>12} {'change':>12} {'%':>8}")
    for name in list(old) + [name for name in new if name not in old]:
        first, second = old.get(name), new.get(name)
        change = None if first is None or second is None else second - first
        percent = f"{100 * change / first:+.1f}" if change is not None and first else "-"
        print(f"{name:40} {number(first):>12} {number(second):>12} {number(change):>12} {percent:>8}")


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else None
    try:
        if command == "activity" and len(sys.argv) == 3:
            figures = read_windows(sys.argv[2])
            print(f"activity: active {figures['active_start_ns']} to {figures['active_end_ns']} ns, "
                  f"idle {figures['idle_start_ns']} to {figures['idle_end_ns']} ns, both runs reached their ends")
        elif command == "table" and len(sys.argv) == 7:
            table(*sys.argv[2:])
        elif command == "compare" and len(sys.argv) == 4:
            compare(*sys.argv[2:])
        else:
            fail("usage: power_table.py activity FOLDER | table ACTIVITY SESSIONS NETLIST RUN OUTPUT | "
                 "compare BEFORE.json AFTER.json")
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot run ({error})")


if __name__ == "__main__":
    main()
