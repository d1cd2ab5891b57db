#!/usr/bin/env python3
import os
import shutil
import sys

# Deliberate test fault: the FF session's log loses its measurement line, as a session cut short would.


def main():
    if len(sys.argv) != 3:
        print("usage: insertion_delay_cut_session.py FOLDER COPY", file=sys.stderr)
        sys.exit(1)
    folder, copy = sys.argv[1:]
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(folder, copy)
    log = os.path.join(copy, "FF.log")
    with open(log) as session:
        lines = session.read().splitlines()
    kept = [line for line in lines if not line.startswith("INSERTION DELAY")]
    if len(kept) == len(lines):
        print(f"{log} holds no measurement to cut", file=sys.stderr)
        sys.exit(1)
    with open(log, "w") as session:
        session.write("\n".join(kept) + "\n")
    print(f"measurement cut from {os.path.basename(copy)}/FF.log")


if __name__ == "__main__":
    main()
