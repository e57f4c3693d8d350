#!/usr/bin/env python3
import re
import sys


def cell_counts(path):
    counts = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"\s+(\d+)\s+(\w+)\s*$", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
    return counts


def main(arguments):
    if len(arguments) < 2 or len(arguments) % 2:
        print("usage: check_blocks.py STAT BLOCKS [STAT BLOCKS ...]")
        return 2
    failed = False
    for path, wanted in zip(arguments[0::2], arguments[1::2]):
        counts = cell_counts(path)
        if "LUT4" not in counts:
            print(f"{path}: no LUT4 line, report not parsed")
            failed = True
            continue
        blocks = counts.get("DP16KD", 0)
        verdict = "ok" if blocks == int(wanted) else "WRONG"
        print(f"{path}: DP16KD {blocks} (want {wanted}) {verdict}, LUT4 {counts['LUT4']}, "
              f"CCU2C {counts.get('CCU2C', 0)}, TRELLIS_FF {counts.get('TRELLIS_FF', 0)}")
        failed |= blocks != int(wanted)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
