#!/usr/bin/env python3
import json
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "EHXPLLL": 4}

if len(sys.argv) != 2:
    sys.exit("usage: utilisation.py STAT_JSON")
design = json.load(open(sys.argv[1]))
top = [m for m in design["modules"].values() if "num_cells_by_type" in m]
if not top:
    sys.exit("utilisation: no cell counts in " + sys.argv[1])
cells = max(top, key=lambda m: m.get("num_cells", 0))["num_cells_by_type"]
for name, capacity in DEVICE.items():
    used = cells.get(name, 0)
    print("%-12s %7d of %6d  %5.1f%%" % (name, used, capacity, 100.0 * used / capacity))
for name in ("CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4"):
    print("%-12s %7d" % (name, cells.get(name, 0)))

# A CCU2C fills the two LUT4 of a slice half, and a DPR16X4 takes a slice's LUTs.
lut_equivalent = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)
print("%-12s %7d of %6d  %5.1f%%  (LUT4 + 2 CCU2C + 4 DPR16X4)" % (
    "LUT4 equiv", lut_equivalent, DEVICE["LUT4"], 100.0 * lut_equivalent / DEVICE["LUT4"]))
