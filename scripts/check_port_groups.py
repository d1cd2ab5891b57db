#!/usr/bin/env python3
import os
import re
import sys

GROUPS = ("register_port_in", "register_port_out", "weight_load_in", "weight_load_out",
          "features_in", "features_out", "pcm_in", "pcm_out")
SESSIONS = {"SS": "setup", "FF": "hold"}

# the register port keeps this much setup at SS for register-map changes in spare cells
REGISTER_PORT_MARGIN_PS = 35.0
LIMITS = {("register_port_in", "setup"): REGISTER_PORT_MARGIN_PS,
          ("register_port_out", "setup"): REGISTER_PORT_MARGIN_PS}

HEADER = re.compile(r"^corner (SS|FF) (setup|hold) ps (\S+)$")
REFERENCE = re.compile(r"^reference (none|\S+ -?[0-9.]+ -?[0-9.]+)$")
MEASURED = re.compile(r"^group (\w+) (setup|hold) (-?[0-9]+\.[0-9]) from (\S+) to (\S+)$")
UNMEASURED = re.compile(r"^group (\w+) (setup|hold) none: (.+)$")
END = re.compile(r"^end (\d+) groups$")


# one session's figures: {group: (slack or None, start, end or reason)}, and its faults
def read_session(folder, corner):
    check = SESSIONS[corner]
    output = os.path.join(folder, f"{corner}.txt")
    log = os.path.join(folder, f"{corner}.log")
    status_file = os.path.join(folder, f"{corner}.status")
    try:
        status = open(status_file).read().strip()
        log_lines = open(log, errors="replace").read().splitlines()
    except OSError as error:
        return {}, [f"the {corner} session left no log or status ({error})"]
    if status != "0":
        return {}, [f"the {corner} session ended with status {status}{' (time-out)' if status == '124' else ''}"]
    for line in log_lines:
        if line.startswith(("Error", "[ERROR", "FAIL")):
            return {}, [f"{log}: {line}"]
    try:
        lines = open(output).read().splitlines()
    except OSError as error:
        return {}, [f"the {corner} session wrote no figures ({error})"]

    faults = []
    figures = {}
    header = HEADER.match(lines[0]) if lines else None
    if not header or header.group(1) != corner or header.group(2) != check:
        faults.append(f"{output} does not begin with the {corner} {check} header")
    ended = False
    for number, line in enumerate(lines[1:], 2):
        measured = MEASURED.match(line)
        unmeasured = UNMEASURED.match(line)
        end = END.match(line)
        found = measured or unmeasured
        if ended:
            faults.append(f"{output}:{number}: line after the end '{line}'")
        elif found and found.group(2) == check and found.group(1) in GROUPS and found.group(1) not in figures:
            if measured:
                figures[measured.group(1)] = (float(measured.group(3)), measured.group(4), measured.group(5))
            else:
                figures[unmeasured.group(1)] = (None, None, unmeasured.group(3))
        elif end and int(end.group(1)) == len(GROUPS):
            ended = True
        elif not (number == 2 and REFERENCE.match(line)):
            faults.append(f"{output}:{number}: unreadable line '{line}'")
    if not ended:
        faults.append(f"{output} has no end line, so the {corner} session did not finish")
    return figures, faults


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def limit_text(limit):
    return f"{limit:+.0f} ps" if limit else "0 ps"


def main():
    if len(sys.argv) != 2:
        print("usage: check_port_groups.py FOLDER", file=sys.stderr)
        sys.exit(2)
    folder = sys.argv[1]

    figures = {}
    failures = []
    for corner in SESSIONS:
        figures[corner], faults = read_session(folder, corner)
        failures += faults

    # table by group
    print(f"{'port group':<18} {'setup SS':>9} {'hold FF':>9}  worst setup path / worst hold path")
    for group in GROUPS:
        setup = figures["SS"].get(group, (None, None, "not measured"))
        hold = figures["FF"].get(group, (None, None, "not measured"))
        paths = [f"{start} -> {end}" if start else end for _, start, end in (setup, hold)]
        print(f"{group:<18} {signed(setup[0]):>9} {signed(hold[0]):>9}  {paths[0]}")
        print(f"{'':<38}  {paths[1]}")

    # judgement
    for group in GROUPS:
        for corner, check in SESSIONS.items():
            limit = LIMITS.get((group, check), 0.0)
            subject = f"{group} {check} at {corner}"
            if group not in figures[corner]:
                failures.append(f"{subject} not measured")
                continue
            slack, start, end = figures[corner][group]
            if slack is None:
                failures.append(f"{subject} has no figure ({end})")
            elif slack < limit:
                failures.append(f"{subject} {slack:+.1f} ps, under {limit_text(limit)} ({start} to {end})")
            else:
                print(f"PASS port groups: {subject} {slack:+.1f} ps, limit {limit_text(limit)}")
    for failure in failures:
        print(f"FAIL port groups: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
