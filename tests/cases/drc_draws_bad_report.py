#!/usr/bin/env python3
# usage: drc_draws_bad_report.py DRAW_FOLDER OUT_FOLDER drc_failed|other_def
# Writes a copy of a passing DRC draw whose report says that the drc check failed, or names another hash for the
# judged DEF. The clips are linked, not copied.
import hashlib
import json
import os
import shutil
import sys

if len(sys.argv) != 4 or sys.argv[3] not in ("drc_failed", "other_def"):
    print("usage: drc_draws_bad_report.py DRAW_FOLDER OUT_FOLDER drc_failed|other_def", file=sys.stderr)
    sys.exit(2)
source, out, fault = sys.argv[1:]
report = json.load(open(os.path.join(source, "report.json")))

if fault == "drc_failed":
    drc = report["checks"]["drc"]
    drc["status"] = "fail"
    drc["figures"]["drc_violations"]["value"] = 3
    drc["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "3 markers"})
else:
    layouts = [name for name in report["inputs"] if name.endswith(".def")]
    if len(layouts) > 1:
        layouts = [name for name in layouts if name[:-4] + ".gds" in report["inputs"]]
    report["inputs"][layouts[0]] = hashlib.sha256(b"another layout").hexdigest()

shutil.rmtree(out, ignore_errors=True)
os.makedirs(os.path.join(out, "drc"))
with open(os.path.join(out, "report.json"), "w") as output:
    json.dump(report, output, indent=1)
for name in os.listdir(os.path.join(source, "drc")):
    if name.startswith("window") and name.endswith(".gds"):
        os.symlink(os.path.abspath(os.path.join(source, "drc", name)), os.path.join(out, "drc", name))
