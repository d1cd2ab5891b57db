#!/usr/bin/env python3
import re
import sys

SUMMARY = re.compile(
    r"^RESET-X checked_cycles (\d+) unknown_cycles (\d+) pcm_words (\d+) expected_words (\d+) complete ([01])$"
)
UNKNOWN = re.compile(r"^UNKNOWN cycle (\d+) (\w+) (\S+)$")


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} reset X: {message}")
    sys.exit(0 if passed else 1)


def main():
    if len(sys.argv) != 3:
        finish(False, "usage: check_reset_x.py SIMULATION_LOG EXIT_STATUS")
    log_path, status = sys.argv[1], sys.argv[2]

    try:
        with open(log_path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        finish(False, f"no simulation log ({error})")

    summaries = [match for match in map(SUMMARY.match, lines) if match]
    unknowns = [line for line in lines if UNKNOWN.match(line)]
    errors = [line for line in lines if re.match(r"^\s*(ERROR|Error|error)\b", line) or ": error:" in line]

    for line in unknowns:
        print(line)
    for line in errors[:10]:
        print(line)

    if status != "0":
        finish(False, f"the simulation exited with status {status}{' (time-out)' if status == '124' else ''}")
    if len(summaries) != 1:
        finish(False, "the simulation printed no summary line")
    if errors:
        finish(False, f"the simulation reported {len(errors)} errors")

    checked, unknown, words, expected, complete = (int(value) for value in summaries[0].groups())
    if not complete:
        finish(False, f"the run did not finish, {unknown} of {checked} cycles had an unknown control output")
    if checked == 0:
        finish(False, "no cycle was checked")
    if words != expected:
        finish(False, f"{words} PCM words came out, {expected} expected")

    figure = f"{unknown} of {checked} cycles after the reset with an unknown control output, {words} PCM words checked"
    finish(unknown == 0, figure)


if __name__ == "__main__":
    main()
