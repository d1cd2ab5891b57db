#!/usr/bin/env python3
# usage: eco_design.py RELEASED.json COPY_FOLDER OUT.json [PLUSARGS...]
# The design description of the patched copy: sources, bench and model from the copy, with the bench runs that
# the patch adds.
import json
import os
import sys

released, copy, out = sys.argv[1:4]
design = json.load(open(released))


def moved(path):
    candidate = os.path.join(copy, path)
    if not os.path.exists(candidate):
        print(f"FAIL eco design: the patched copy lacks {path}")
        sys.exit(1)
    return candidate


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for run in sys.argv[4:]:
    if run not in design["bench"]["plusargs"]:
        design["bench"]["plusargs"].append(run)
with open(out, "w") as out_file:
    json.dump(design, out_file, indent=2)
    out_file.write("\n")
