#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "faults.tsv"
EQUIVALENT = ROOT / "tests" / "faults" / "equivalent.tsv"   # id, then the reason no check can see it
COLUMNS = ["id", "file", "occurrence", "operator", "original", "replacement", "check"]

# Files a fault may be drawn from, with the check that must catch it.
TARGETS = {
    "rtl/median/wmedian_pair.v": "unit_median",
    "rtl/median/wmedian_stage.v": "unit_median",
    "rtl/check/rt_check.v": "unit_check",
    "rtl/check/bwd_store.v": "unit_check",
    "rtl/window/weight_gen.v": "unit_window",
    "rtl/window/window_path.v": "unit_window",
    "rtl/link/crc32.v": "unit_link",
    "rtl/link/rx_deframe.v": "unit_link",
    "rtl/ctrl/spi_slave.v": "unit_ctrl",
    "rtl/ctrl/ctrl_top.v": "unit_ctrl",
    "rtl/link/prbs_check.v": "unit_prbs_check",
    "rtl/link/lane_monitor.v": "unit_link_test",
    "rtl/link/tx_framer.v": "unit_link",
    "constraints/mansard.lpf": "audit_committed",
}

# OPERATORS
# Each returns the mutated line or None where it does not apply.
SWAPS = {
    "relational_flip": [("==", "!="), ("!=", "=="), (">=", "<"), ("<=", ">")],
    "arithmetic_swap": [(" + ", " - "), (" - ", " + ")],
    "logic_swap": [("&&", "||"), ("||", "&&")],
    "bit_flip": [("1'b1", "1'b0"), ("1'b0", "1'b1")],
}


# A nonblocking assignment's arrow is not a comparison, so a swap never
# starts before it.
ASSIGNMENT = re.compile(r"^\s*[A-Za-z_][\w\[\]:+\-' {},.]*<=")


def swap(line, pairs):
    match = ASSIGNMENT.match(line)
    start = match.end() if match else 0
    for old, new in pairs:
        position = line.find(old, start)
        if position >= 0:
            return line[:position] + new + line[position + len(old):]
    return None


def constant_off_by_one(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if not match:
        return None
    value = int(match.group(2)) + 1
    return line[:match.start()] + "%s'd%d" % (match.group(1), value) + line[match.end():]


def lpf_site_move(line):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', line)
    if not match or not line.startswith("LOCATE"):
        return None
    return line[:match.start()] + 'SITE "%s%d"' % (match.group(1), int(match.group(2)) + 1) + line[match.end():]


def lpf_frequency(line):
    match = re.search(r"(\d+(\.\d+)?) MHz", line)
    if not match or not line.startswith("FREQUENCY"):
        return None
    value = float(match.group(1)) * 1.1
    return line[:match.start()] + "%g MHz" % value + line[match.end():]


def lpf_io_type(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


def rtl_operators():
    operators = {name: (lambda pairs: lambda line: swap(line, pairs))(pairs) for name, pairs in SWAPS.items()}
    operators["constant_off_by_one"] = constant_off_by_one
    return operators


LPF_OPERATORS = {"lpf_site_move": lpf_site_move, "lpf_frequency": lpf_frequency, "lpf_io_type": lpf_io_type}


def candidate(line, is_lpf):
    text = line.strip()
    if not text:
        return False
    if is_lpf:
        return not text.startswith("#")
    return not text.startswith("//") and not text.startswith("`") and "$display" not in text


def read_table():
    if not TABLE.is_file():
        return []
    rows = []
    for number, line in enumerate(TABLE.read_text().splitlines()):
        if number == 0 or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit("faults: %s line %d has %d fields, expected %d" % (TABLE, number + 1, len(fields), len(COLUMNS)))
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with open(TABLE, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row[column] for column in COLUMNS) + "\n")


def draw(count, seed, files):
    unknown = [path for path in files if path not in TARGETS]
    if unknown:
        sys.exit("faults: not a fault target: " + " ".join(unknown))
    rows = read_table()
    generator = random.Random(seed)
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    drawn = 0
    need_lpf = not any(row["file"].endswith(".lpf") for row in rows)
    attempts = 0
    while drawn < count:
        attempts += 1
        if attempts > 10000:
            sys.exit("faults: no applicable line found")
        if need_lpf:
            path = "constraints/mansard.lpf"
        else:
            path = generator.choice(sorted(files or TARGETS))
        is_lpf = path.endswith(".lpf")
        lines = (ROOT / path).read_text().splitlines()
        picks = [i for i, line in enumerate(lines) if candidate(line, is_lpf)]
        index = generator.choice(picks)
        operators = LPF_OPERATORS if is_lpf else rtl_operators()
        names = sorted(operators)
        generator.shuffle(names)
        for name in names:
            mutated = operators[name](lines[index])
            if mutated is None or mutated == lines[index]:
                continue
            original = lines[index]
            occurrence = sum(1 for line in lines[:index] if line == original)
            rows.append({
                "id": "F%02d" % next_id, "file": path, "occurrence": str(occurrence),
                "operator": name, "original": original.strip(), "replacement": mutated.strip(),
                "check": TARGETS[path],
            })
            next_id += 1
            drawn += 1
            need_lpf = False
            break
    write_table(rows)


def apply_fault(tree, row):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    matches = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
    occurrence = int(row["occurrence"])
    if not matches:
        raise RuntimeError("%s: line not found in %s: %s" % (row["id"], row["file"], row["original"]))
    index = matches[min(occurrence, len(matches) - 1)]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["replacement"] + "\n"
    path.write_text("".join(lines))


def check_command(name):
    for line in (ROOT / "tests" / "checks.list").read_text().splitlines():
        fields = [field.strip() for field in line.split("|", 2)]
        if len(fields) == 3 and fields[0] == name:
            return fields[2]
    raise RuntimeError("faults: no check named %s in tests/checks.list" % name)


def read_equivalent():
    reasons = {}
    for number, line in enumerate(EQUIVALENT.read_text().splitlines()):
        if number == 0 or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].strip():
            sys.exit("faults: %s line %d needs an id and a reason" % (EQUIVALENT, number + 1))
        reasons[fields[0]] = fields[1]
    return reasons


def run(build, only):
    rows = read_table()
    if not rows:
        sys.exit("faults: the table %s is empty" % TABLE)
    equivalent = read_equivalent()
    unknown = sorted(set(equivalent) - {row["id"] for row in rows})
    if unknown:
        sys.exit("faults: %s names rows not in the table: %s" % (EQUIVALENT, " ".join(unknown)))
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    missed = []
    for row in rows:
        if only and row["id"] not in only:
            continue
        if row["id"] in equivalent:
            print("FAULT %s equivalent, not run: %s" % (row["id"], equivalent[row["id"]]))
            continue
        tree = Path(build) / "faults" / row["id"]
        shutil.rmtree(tree, ignore_errors=True)
        for name in files:
            target = tree / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, target)
        try:
            apply_fault(tree, row)
        except RuntimeError as error:
            print("FAULT %s not applied: %s" % (row["id"], error))
            missed.append(row["id"])
            continue
        environment = dict(os.environ, BUILD=str(tree / "build"))
        (tree / "build").mkdir(exist_ok=True)
        with open(tree / "check.log", "w") as log:
            result = subprocess.run(["bash", "-c", check_command(row["check"])], cwd=tree, env=environment,
                                    stdout=log, stderr=subprocess.STDOUT)
        verdict = "caught" if result.returncode != 0 else "MISSED"
        print("FAULT %s %-20s %-22s %s:%s -> %s" % (row["id"], row["operator"], row["check"], row["file"],
                                                  row["occurrence"], verdict))
        if result.returncode == 0:
            missed.append(row["id"])
    if missed:
        sys.exit("faults: not caught: " + " ".join(missed))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--files", nargs="*", default=[], help="draw only from these targets")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--build", default=os.environ.get("BUILD", str(ROOT / "build")))
    run_parser.add_argument("ids", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed, arguments.files)
    else:
        run(arguments.build, arguments.ids)


if __name__ == "__main__":
    main()
