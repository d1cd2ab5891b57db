#!/usr/bin/env python3
# usage: leakage_doubled.py POWER_TABLE.json OUT.json
# A copy of a power table whose SS idle leakage is twice the measured one, in every class and in the total.
import json
import sys

table = json.load(open(sys.argv[1]))
window = table["corners"]["SS"]["windows"]["idle"]
window["standard_cells"]["leakage"] *= 2
for part in window["leakage_by_vt"].values():
    part["leakage"] *= 2
json.dump(table, open(sys.argv[2], "w"))
