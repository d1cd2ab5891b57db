#!/usr/bin/env python3
import os
import re
import statistics
import sys

CORNERS = ("SS", "TT", "FF")
NUMBER = r"(-?[0-9]+\.[0-9])"
PORT_PATHS = ("input", "read_data", "other_read_data")
INTERNAL_PATHS = ("into", "out_of")
WORST_COUNT = 5

# half the 0.1 ps to which each figure is written
ROUNDING = 0.051

LINES = {
    "corner": re.compile(r"^corner (SS|TT|FF) ps parasitics (\S+)$"),
    "database": re.compile(r"^database (\S+)$"),
    "reference": re.compile(rf"^reference (\S+) source (signoff|own) early {NUMBER} late {NUMBER} real {NUMBER}$"),
    "flops": re.compile(rf"^flops ([0-9]+) real {NUMBER} early {NUMBER} late {NUMBER}$"),
    "register": re.compile(rf"^register (\S+) real {NUMBER} early {NUMBER} late {NUMBER} offset {NUMBER} "
                           rf"input {NUMBER} read_data {NUMBER}$"),
    "summary": re.compile(rf"^registers ([0-9]+) offset min {NUMBER} mean {NUMBER} max {NUMBER}$"),
    "port_path": re.compile(rf"^path ((?:delivered_)?(?:input|read_data|other_read_data)) (setup|hold) {NUMBER} "
                            rf"from (\S+) to (\S+) crpr {NUMBER}$"),
    "internal_path": re.compile(rf"^path (into|out_of) (setup|hold) {NUMBER} from (\S+) to (\S+)$"),
    "sum": re.compile(rf"^sum ((?:delivered_)?)(setup|hold) {NUMBER}$"),
    "worst": re.compile(rf"^worst (into|out_of) ([0-9]+) setup {NUMBER} from (\S+) to (\S+)$"),
    "port_skew": re.compile(rf"^port_skew (all|register_port) {NUMBER} at (\S+) latency {NUMBER} mean {NUMBER} "
                            rf"registers ([0-9]+)$"),
    "delivered": re.compile(rf"^delivered (?:none|early {NUMBER} late {NUMBER})$"),
    "end": re.compile(r"^end$"),
}
SINGLE = ("database", "reference", "flops", "summary", "delivered")


def fail(message):
    print(f"FAIL port branch table: {message}")
    sys.exit(1)


# one corner's record, each line parsed
def read_record(folder, corner):
    path = os.path.join(folder, f"{corner}.txt")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no record for {corner} ({error})")
    record = {"path": path, "registers": {}, "paths": {}, "sums": {}, "worst": {}, "skew": {}}
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        kind, found = next(((kind, pattern.match(line)) for kind, pattern in LINES.items() if pattern.match(line)),
                           (None, None))
        if kind is None:
            fail(f"{where}: unparsed line '{line}'")
        if ended:
            fail(f"{where}: line after the end '{line}'")
        if (number == 1) != (kind == "corner"):
            fail(f"{where}: the corner line must come first, and once")
        values = found.groups()
        if kind == "corner":
            if values[0] != corner:
                fail(f"{where}: corner {values[0]} in the {corner} record")
            record["parasitics"] = values[1]
        elif kind in SINGLE:
            if kind in record:
                fail(f"{where}: a second {kind} line")
            record[kind] = values
        elif kind == "register":
            if values[0] in record["registers"]:
                fail(f"{where}: register {values[0]} twice")
            record["registers"][values[0]] = [float(value) for value in values[1:]]
        elif kind in ("port_path", "internal_path"):
            key = (values[0], values[1])
            if key in record["paths"]:
                fail(f"{where}: a second {values[0]} {values[1]} path")
            credit = float(values[5]) if kind == "port_path" else None
            record["paths"][key] = (float(values[2]), values[3], values[4], credit)
        elif kind == "sum":
            key = (values[0], values[1])
            if key in record["sums"]:
                fail(f"{where}: a second {values[0]}{values[1]} sum")
            record["sums"][key] = float(values[2])
        elif kind == "worst":
            key = (values[0], int(values[1]))
            if key in record["worst"]:
                fail(f"{where}: a second worst {values[0]} path {values[1]}")
            record["worst"][key] = (float(values[2]), values[3], values[4])
        elif kind == "port_skew":
            if values[0] in record["skew"]:
                fail(f"{where}: a second {values[0]} port skew")
            record["skew"][values[0]] = (float(values[1]), values[2], float(values[3]), float(values[4]), int(values[5]))
        else:
            ended = True
    if not lines:
        fail(f"{path} is empty")
    if not ended:
        fail(f"{path}: the record has no end line")
    return record


# every section that the corner needs, and the figures that must agree
def check_record(record, corner):
    path = record["path"]
    for kind in SINGLE:
        if kind not in record:
            fail(f"{path}: no {kind} line")
    checks = ("setup", "hold") if corner == "FF" else ("setup",)
    delivered = record["delivered"][0] is not None
    prefixes = ("", "delivered_") if delivered else ("",)

    registers = record["registers"]
    count, low, mean, high = record["summary"]
    if not registers or int(count) != len(registers):
        fail(f"{path}: the summary counts {count} registers of u_regs, the record lists {len(registers)}")
    offsets = [figures[3] for figures in registers.values()]
    for name, written, found in (("min", low, min(offsets)), ("mean", mean, statistics.mean(offsets)),
                                 ("max", high, max(offsets))):
        if abs(float(written) - found) > 2 * ROUNDING:
            fail(f"{path}: the {name} offset {written} ps is not that of the registers ({found:.2f} ps)")

    for prefix in prefixes:
        for check in checks:
            for label in PORT_PATHS:
                if (prefix + label, check) not in record["paths"]:
                    fail(f"{path}: no {prefix}{label} {check} path")
            if (prefix, check) not in record["sums"]:
                fail(f"{path}: no {prefix}{check} sum")
            both = record["paths"][(prefix + "input", check)][0] + record["paths"][(prefix + "read_data", check)][0]
            if abs(record["sums"][(prefix, check)] - both) > 3 * ROUNDING:
                fail(f"{path}: the {prefix}{check} sum {record['sums'][(prefix, check)]} ps is not that of its paths")
    for check in checks:
        for label in INTERNAL_PATHS:
            if (label, check) not in record["paths"]:
                fail(f"{path}: no {label} {check} path")
    expected = {(label, check) for check in checks for label in INTERNAL_PATHS}
    expected |= {(prefix + label, check) for prefix in prefixes for check in checks for label in PORT_PATHS}
    if set(record["paths"]) - expected:
        fail(f"{path}: paths that {corner} does not take: {sorted(set(record['paths']) - expected)}")
    if set(record["sums"]) - {(prefix, check) for prefix in prefixes for check in checks}:
        fail(f"{path}: sums that {corner} does not take")

    worst = {(label, rank) for label in INTERNAL_PATHS for rank in range(1, WORST_COUNT + 1)}
    if corner == "SS" and set(record["worst"]) != worst:
        fail(f"{path}: the five worst paths into and out of u_regs are not all there")
    if corner != "SS" and record["worst"]:
        fail(f"{path}: worst path lists belong to SS only")
    for label in INTERNAL_PATHS:
        slacks = [record["worst"][(label, rank)][0] for rank in range(1, WORST_COUNT + 1) if (label, rank) in record["worst"]]
        if slacks != sorted(slacks):
            fail(f"{path}: the worst {label} paths are not in order of slack")
        if slacks and abs(slacks[0] - record["paths"][(label, "setup")][0]) > ROUNDING:
            fail(f"{path}: the worst {label} path is not the first of the five")

    for label in ("all", "register_port"):
        if label not in record["skew"]:
            fail(f"{path}: no {label} port skew")
        skew, _, latency, mean_latency, _ = record["skew"][label]
        if abs(abs(latency - mean_latency) - skew) > 3 * ROUNDING:
            fail(f"{path}: the {label} port skew {skew} ps is not its register's distance from the mean")


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def signed(value):
    return f"{value:+.1f}"


def main():
    if len(sys.argv) != 2:
        print("usage: port_branch_table.py FOLDER", file=sys.stderr)
        sys.exit(2)
    folder = sys.argv[1]
    records = {}
    for corner in CORNERS:
        records[corner] = read_record(folder, corner)
        check_record(records[corner], corner)
    databases = {record["database"][0] for record in records.values()}
    if len(databases) != 1:
        fail(f"the corners were timed on different databases: {', '.join(sorted(databases))}")

    table("Sessions", ("corner", "database", "parasitics", "reference register", "chosen by"),
          [(corner, record["database"][0], record["parasitics"], record["reference"][0],
            "sign-off" if record["reference"][1] == "signoff" else "this session")
           for corner, record in records.items()])

    rows = []
    for corner, record in records.items():
        _, _, early, late, real = record["reference"]
        count, flop_real, _, _ = record["flops"]
        _, low, mean, high = record["summary"]
        rows.append((corner, early, late, real, f"{flop_real} ({count})", signed(float(real) - float(flop_real)),
                     f"{signed(float(low))} / {signed(float(mean))} / {signed(float(high))}",
                     record["skew"]["all"][0], record["skew"]["register_port"][0]))
    table("Clock arrival (ps): the reference register early, late and real, the mean real arrival of the flops, "
          "the real offsets of the registers of u_regs from the reference, and the port skew",
          ("corner", "early", "late", "real", "flops", "ref - mean", "u_regs min / mean / max", "port skew",
           "register port"), rows)

    delivered = any(record["delivered"][0] is not None for record in records.values())
    header = ["path", "check"]
    for corner in CORNERS:
        header += [corner] + ([f"{corner} delivered"] if delivered else [])
    rows = []
    for check in ("setup", "hold"):
        for label in PORT_PATHS + ("sum",):
            row = [label.replace("_", " "), check]
            for corner, record in records.items():
                for prefix in ("", "delivered_") if delivered else ("",):
                    if label == "sum":
                        value = record["sums"].get((prefix, check))
                        row.append("-" if value is None else signed(value))
                    else:
                        found = record["paths"].get((prefix + label, check))
                        row.append("-" if found is None else f"{signed(found[0])} ({found[3]:.1f})")
            rows.append(row)
    table("Register port slack (ps), with the clock reconvergence credit of each path; the sum is that of the inputs "
          "and the read data of u_regs" + ("; delivered: port delays from the delivered mean arrivals" if delivered else ""),
          header, [row for row in rows if any(cell != "-" for cell in row[2:])])

    rows = []
    for corner, record in records.items():
        for (label, check), (slack, start, end, _) in record["paths"].items():
            rows.append((corner, label.replace("_", " "), check, signed(slack), start, end))
    table("Worst paths", ("corner", "path", "check", "slack", "from", "to"), rows)

    rows = []
    for label in INTERNAL_PATHS:
        for rank in range(1, WORST_COUNT + 1):
            slack, start, end = records["SS"]["worst"][(label, rank)]
            rows.append((label.replace("_", " ") + " u_regs", rank, signed(slack), start, end))
    table("Five worst setup paths into and out of u_regs at SS (ps)", ("path", "rank", "slack", "from", "to"), rows)

    rows = []
    for corner, record in records.items():
        for label in ("all", "register_port"):
            skew, pin, latency, mean_latency, count = record["skew"][label]
            rows.append((corner, label.replace("_", " "), skew, pin, latency, mean_latency, count))
    table("Port skew (ps): the port register farthest from the mean latency",
          ("corner", "registers", "skew", "register", "latency", "mean", "count"), rows)


if __name__ == "__main__":
    main()
