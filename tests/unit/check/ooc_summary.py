#!/usr/bin/env python3
import json
import sys

if len(sys.argv) != 5:
    sys.exit("usage: ooc_summary.py CELLS_JSON REPORT_JSON REACH TARGET_MHZ")
cells_path, report_path, reach, target = sys.argv[1], sys.argv[2], int(sys.argv[3]), float(sys.argv[4])

cells = json.load(open(cells_path))["modules"]["\\check_path"]["num_cells_by_type"]
report = json.load(open(report_path))
use = report["utilization"]
fmax = report["fmax"]["clk"]["achieved"]

# Block counts follow from the slot counts, three blocks a backward row and five a delay row.
expected = {"DP16KD": 3 * (2 * reach + 4) + 5 * (reach + 1), "MULT18X18D": 10}

print("reach %d: LUT4 %d, CCU2C %d, TRELLIS_COMB %d, TRELLIS_FF %d, DP16KD %d, MULT18X18D %d, fmax %.1f MHz"
      % (reach, cells.get("LUT4", 0), cells.get("CCU2C", 0), use["TRELLIS_COMB"]["used"],
         use["TRELLIS_FF"]["used"], cells.get("DP16KD", 0), cells.get("MULT18X18D", 0), fmax))

failed = False
for name, count in expected.items():
    if cells.get(name, 0) != count:
        print("FAIL %s: %d, expected %d" % (name, cells.get(name, 0), count))
        failed = True
if fmax < target:
    print("FAIL fmax %.1f MHz below %.1f MHz" % (fmax, target))
    failed = True
sys.exit(1 if failed else 0)
