#!/usr/bin/env python3
"""Compare the port traces of the top's reference RTL and the present RTL, run by run and cycle by cycle."""

import argparse
import pathlib
import re
import sys

TOP = "nvc"


def fail(message):
    print("FAIL trace comparison: " + message)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def closing(text, opened):
    """The index of the parenthesis that closes the one at opened."""
    depth = 0
    for index in range(opened, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def declared_ports(source):
    """Names and widths of the ports of module TOP, in their order; a width is None where a range is not numeric."""
    text = strip_comments(source.read_text())
    match = re.search(r"\bmodule\s+%s\b(\s*import\s+[\w:*,\s]+;)*\s*" % TOP, text)
    if not match:
        raise ValueError("%s declares no module %s" % (source, TOP))
    position = match.end()
    if text.startswith("#", position):
        position = closing(text, text.index("(", position)) + 1
        while text[position].isspace():
            position += 1
    if not text.startswith("(", position):
        raise ValueError("%s: no port list for module %s" % (source, TOP))
    start = position + 1
    position = closing(text, position)
    ports = []
    for declaration in text[start:position].split(","):
        words = declaration.strip()
        if not words:
            continue
        name = re.search(r"(\w+)\s*(\[[^\]]*\]\s*)*$", words)
        if not name:
            raise ValueError("%s: cannot read the port declaration '%s'" % (source, words))
        packed = re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", words[:name.start()])
        ranges = re.findall(r"\[[^\]]*\]", words[:name.start()])
        if len(packed) == len(ranges):
            width = 1
            for high, low in packed:
                width *= abs(int(high) - int(low)) + 1
        else:
            width = None
        ports.append((name.group(1), width))
    return ports


def top_source(side):
    """The file of the side's list that holds module TOP."""
    for line in (side / "files.f").read_text().split():
        path = pathlib.Path(line)
        if path.name == TOP + ".sv" and path.exists():
            return path
    raise ValueError("%s/files.f lists no %s.sv" % (side, TOP))


def read_trace(path):
    """The header's ports and widths, the lines of changes as (cycle, values), and the last cycle."""
    if not path.exists():
        raise ValueError("%s is missing" % path)
    with open(path) as trace:
        header = trace.readline().split()
        if not header:
            raise ValueError("%s is empty" % path)
        if header[0] != "ports":
            raise ValueError("%s has no ports line" % path)
        ports = []
        for entry in header[1:]:
            name, _, width = entry.partition(":")
            ports.append((name, int(width)))
        changes = []
        last = None
        for number, line in enumerate(trace, start=2):
            fields = line.split()
            if fields and fields[0] == "end" and len(fields) == 2:
                last = int(fields[1])
                break
            if len(fields) != len(ports) + 1:
                raise ValueError("%s line %d has %d fields, expected %d" % (path, number, len(fields), len(ports) + 1))
            changes.append((int(fields[0]), fields[1:]))
        if last is None:
            raise ValueError("%s ends without its end line (the run was cut short)" % path)
        if not changes:
            raise ValueError("%s holds no cycle" % path)
    return ports, changes, last


def differences(reference, design):
    """Every cycle and port where the traces part, with both values; a missing line or a different length ends it."""
    ports, reference_changes, reference_last = reference
    _, design_changes, design_last = design
    reference_index = design_index = 0
    reference_values = design_values = None
    found = []
    while reference_index < len(reference_changes) or design_index < len(design_changes):
        cycles = []
        if reference_index < len(reference_changes):
            cycles.append(reference_changes[reference_index][0])
        if design_index < len(design_changes):
            cycles.append(design_changes[design_index][0])
        cycle = min(cycles)
        if cycle > min(reference_last, design_last):
            break
        if reference_index < len(reference_changes) and reference_changes[reference_index][0] == cycle:
            reference_values = reference_changes[reference_index][1]
            reference_index += 1
        if design_index < len(design_changes) and design_changes[design_index][0] == cycle:
            design_values = design_changes[design_index][1]
            design_index += 1
        if reference_values is None or design_values is None:
            found.append((cycle, "(all)", "no line", "no line"))
            return found
        for (name, _), reference_value, design_value in zip(ports, reference_values, design_values):
            if reference_value != design_value:
                found.append((cycle, name, reference_value, design_value))
    if reference_last != design_last:
        cycle = min(reference_last, design_last) + 1
        found.append((cycle, "(all)", "cycle %d last" % reference_last, "cycle %d last" % design_last))
    return found


def read_expected(path):
    """The listed differences as {(run, cycle, port): (reference, design)}; each line is 'run cycle port reference
    design', where run is the bench's plusargs joined by commas, and # starts a comment."""
    expected = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[1].isdigit():
            raise ValueError("%s line %d: expected 'run cycle port reference design'" % (path, number))
        expected[(fields[0].replace(",", " "), int(fields[1]), fields[2])] = (fields[3], fields[4])
    return expected


def bench_result(side, index):
    """None where the run ended with BENCH PASS and exit code 0, else what went wrong."""
    code_file = side / ("run%d.code" % index)
    log_file = side / ("run%d.log" % index)
    if not code_file.exists() or not log_file.exists():
        return "no result"
    code = code_file.read_text().strip()
    lines = log_file.read_text(errors="replace").splitlines()
    if code == "124":
        return "timed out"
    if code != "0":
        failure = next((line for line in lines if "BENCH FAIL" in line or "rror" in line), lines[-1] if lines else "")
        return "exit %s, %s" % (code, failure.strip())
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        failure = next((line for line in lines if "BENCH FAIL" in line), "no BENCH PASS line")
        return failure.strip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=pathlib.Path, help="plusargs of one run a line")
    # Each side's folder holds its file list (files.f) and, for the Ith run, runI.code with the exit code, runI.log
    # and runI.trace.
    parser.add_argument("reference", type=pathlib.Path, help="folder of the reference RTL's runs")
    parser.add_argument("design", type=pathlib.Path, help="folder of the present RTL's runs")
    parser.add_argument("--expected", type=pathlib.Path, help="differences that the design makes on purpose")
    arguments = parser.parse_args()
    sides = {"reference": arguments.reference, "design": arguments.design}

    runs = [line.strip() for line in arguments.runs.read_text().splitlines() if line.strip()]
    if not runs:
        fail("%s lists no run" % arguments.runs)
        return 1

    # the same runs on both sides
    counts = {name: len(list(folder.glob("run*.code"))) for name, folder in sides.items()}
    if counts["reference"] != len(runs) or counts["design"] != len(runs):
        fail("%d runs listed, %d on the reference side, %d on the design side" % (len(runs), counts["reference"],
                                                                                     counts["design"]))
        return 1

    # the probe must see every port of both tops
    declared = {}
    for name, folder in sides.items():
        try:
            declared[name] = declared_ports(top_source(folder))
        except (OSError, ValueError) as error:
            fail(str(error))
            return 1
    if [port for port, _ in declared["reference"]] != [port for port, _ in declared["design"]]:
        fail("the ports of %s differ: reference %s, design %s" % (
            TOP, " ".join(port for port, _ in declared["reference"]), " ".join(port for port, _ in declared["design"])))
        return 1

    expected = {}
    if arguments.expected:
        try:
            expected = read_expected(arguments.expected)
        except (OSError, ValueError) as error:
            fail(str(error))
            return 1
    unseen = dict(expected)

    status = 0
    cycles = 0
    for index, run in enumerate(runs, start=1):
        label = run.split(" +period_ns=")[0]
        traces = {}
        for name, folder in sides.items():
            problem = bench_result(folder, index)
            if problem:
                fail("run %s: the %s side's bench did not pass (%s)" % (label, name, problem))
                status = 1
            try:
                traces[name] = read_trace(folder / ("run%d.trace" % index))
            except (OSError, ValueError) as error:
                fail("run %s: %s" % (label, error))
                status = 1
                continue
            traced = traces[name][0]
            for port, width in declared[name]:
                if not any(port == seen and (width is None or width == seen_width) for seen, seen_width in traced):
                    fail("run %s: the %s trace lacks port %s%s" % (label, name, port,
                                                                  "" if width is None else " (width %d)" % width))
                    status = 1
        if len(traces) < 2:
            continue
        if traces["reference"][0] != traces["design"][0]:
            fail("run %s: the two traces list different ports" % label)
            status = 1
            continue
        for cycle, port, reference_value, design_value in differences(traces["reference"], traces["design"]):
            key = (label, cycle, port)
            if expected.get(key) == (reference_value, design_value):
                del unseen[key]
                continue
            fail("run %s, cycle %d, port %s: reference %s, design %s" % (label, cycle, port, reference_value,
                                                                         design_value))
            status = 1
            break
        cycles += traces["design"][2]

    # A listed difference that no longer occurs fails too, so that the list stays that of the design.
    for (label, cycle, port), (reference_value, design_value) in sorted(unseen.items()):
        fail("run %s, cycle %d, port %s: the listed difference (reference %s, design %s) did not occur" % (
            label, cycle, port, reference_value, design_value))
        status = 1

    if status == 0:
        if expected:
            print("PASS trace comparison: %d runs, %d cycles, every port equal but the %d listed differences" % (
                len(runs), cycles, len(expected)))
        else:
            print("PASS trace comparison: %d runs, %d cycles, every port equal" % (len(runs), cycles))
    return status


if __name__ == "__main__":
    sys.exit(main())
