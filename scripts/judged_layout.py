#!/usr/bin/env python3
import hashlib
import json
import sys

# exit 0 where sign-off's report names a DEF whose content equals this one
# Only the DEF beside the judged GDS counts; a frozen check's start layout is listed among the inputs too.
if len(sys.argv) != 3:
    print("usage: judged_layout.py REPORT DEF", file=sys.stderr)
    sys.exit(2)
try:
    inputs = json.load(open(sys.argv[1]))["inputs"]
    digest = hashlib.sha256()
    with open(sys.argv[2], "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
except (OSError, ValueError, KeyError):
    sys.exit(1)
judged = [path for path, value in inputs.items()
          if path.endswith(".def") and path[:-4] + ".gds" in inputs and value == digest.hexdigest()]
sys.exit(0 if judged else 1)
