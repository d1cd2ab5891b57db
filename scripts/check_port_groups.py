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
DELIVERED = re.compile(r"^delivered (\S+) early (-?[0-9]+\.[0-9]+) late (-?[0-9]+\.[0-9]+)$")
MEASURED = re.compile(r"^group (\w+) (setup|hold) (-?[0-9]+\.[0-9]) from (\S+) to (\S+)$")
UNMEASURED = re.compile(r"^group (\w+) (setup|hold) none: (.+)$")
END = re.compile(r"^end (\d+) groups$")


# one session's figures: {group: (slack or None, start, end or reason)}, its second line, and its faults
# The own column counts port delays from sign-off's register, whose line may follow the header. The delivered
# column counts them from the delivered figures, whose line must follow it, and its constraints were written in
# a session of their own.
def read_session(folder, corner, column):
    check = SESSIONS[corner]
    name = corner if column == "own" else f"{corner}.delivered"
    output = os.path.join(folder, f"{name}.txt")
    logs = [os.path.join(folder, f"{name}.log")]
    if column == "delivered":
        logs.insert(0, os.path.join(folder, f"{corner}.delivered_sdc.log"))
    status_file = os.path.join(folder, f"{name}.status")
    try:
        status = open(status_file).read().strip()
    except OSError as error:
        return {}, None, [f"the {corner} {column} session left no status ({error})"]
    if status != "0":
        return {}, None, [f"the {corner} {column} session ended with status {status}{' (time-out)' if status == '124' else ''}"]
    for log in logs:
        try:
            log_lines = open(log, errors="replace").read().splitlines()
        except OSError as error:
            return {}, None, [f"the {corner} {column} session left no log ({error})"]
        for line in log_lines:
            if line.startswith(("Error", "[ERROR", "FAIL")):
                return {}, None, [f"{log}: {line}"]
    try:
        lines = open(output).read().splitlines()
    except OSError as error:
        return {}, None, [f"the {corner} {column} session wrote no figures ({error})"]

    faults = []
    figures = {}
    second = None
    header = HEADER.match(lines[0]) if lines else None
    if not header or header.group(1) != corner or header.group(2) != check:
        faults.append(f"{output} does not begin with the {corner} {check} header")
    if column == "delivered" and (len(lines) < 2 or not DELIVERED.match(lines[1])):
        faults.append(f"{output} gives no delivered figures on its second line")
    ended = False
    for number, line in enumerate(lines[1:], 2):
        measured = MEASURED.match(line)
        unmeasured = UNMEASURED.match(line)
        end = END.match(line)
        found = measured or unmeasured
        if ended:
            faults.append(f"{output}:{number}: line after the end '{line}'")
        elif number == 2 and (DELIVERED if column == "delivered" else REFERENCE).match(line):
            second = line
        elif found and found.group(2) == check and found.group(1) in GROUPS and found.group(1) not in figures:
            if measured:
                figures[measured.group(1)] = (float(measured.group(3)), measured.group(4), measured.group(5))
            else:
                figures[unmeasured.group(1)] = (None, None, unmeasured.group(3))
        elif end and int(end.group(1)) == len(GROUPS):
            ended = True
        else:
            faults.append(f"{output}:{number}: unreadable line '{line}'")
    if not ended:
        faults.append(f"{output} has no end line, so the {corner} {column} session did not finish")
    return figures, second, faults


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
    delivered = {}
    failures = []
    for corner in SESSIONS:
        figures[corner], _, faults = read_session(folder, corner, "own")
        failures += faults
        delivered[corner], second, faults = read_session(folder, corner, "delivered")
        failures += faults
        if second:
            clock, early, late = DELIVERED.match(second).groups()
            print(f"delivered figures at {corner}: {clock} {early} ps early, {late} ps late")
        missing = [group for group in GROUPS if group not in delivered[corner]]
        if missing and not faults:
            failures.append(f"{', '.join(missing)} {SESSIONS[corner]} at {corner} not measured with the delivered figures")

    # table by group, with the delivered figures' slack beside each
    print(f"{'port group':<18} {'setup SS':>9} {'delivered':>9} {'hold FF':>9} {'delivered':>9}  worst setup path / worst hold path")
    for group in GROUPS:
        setup = figures["SS"].get(group, (None, None, "not measured"))
        hold = figures["FF"].get(group, (None, None, "not measured"))
        setup_delivered = delivered["SS"].get(group, (None,))[0]
        hold_delivered = delivered["FF"].get(group, (None,))[0]
        paths = [f"{start} -> {end}" if start else end for _, start, end in (setup, hold)]
        print(f"{group:<18} {signed(setup[0]):>9} {signed(setup_delivered):>9} {signed(hold[0]):>9} {signed(hold_delivered):>9}  {paths[0]}")
        print(f"{'':<58}  {paths[1]}")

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
