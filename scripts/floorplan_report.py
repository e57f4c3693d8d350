#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

import timing_report
from timing_report import CLOCK_ALIASES, NoResult, routed_clocks, routed_lines

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
TEMPLATE = Path(__file__).resolve().parent / "floorplan_template.rst"
CORE_CLOCK = "core_clk"
FIXED_TYPES = ("EHXPLLL", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "DCCA")
LUT_RULE = ("LUTs are placed TRELLIS_COMB cells, as nextpnr counts them against the 83,640 of the device: "
            "a LUT4 is one, a CCU2C two (one per half), a TRELLIS_DPR16X4 six (four DPRAM LUTs and "
            "two write-port LUTs). PFUMX and L6MUX21 take no LUT.")
OWNER_RULE = ("A cell belongs to the instance its name starts with when yosys named it after a net that the "
              "cell drives. A cell named after a net it reads (the name runs through an input port, as in "
              "``u_core.u_ingest.row_end_good_LUT4_A_Z``, a LUT of the sequencer) belongs to the unit of the "
              "cells it drives, so logic goes with the registers it feeds. nextpnr's own carry cells "
              "(``$nextpnr_CCU2C``) go to the unit of the chain they extend, I/O logic to its PHY.")


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


# UNITS
# Leaf units in table order, with the pattern that claims a cell name. First match wins.
WEIGHT_ROWS = 7
LEAVES = [
    ("u_clock_reset", r"u_clock_reset\."),
    ("u_rx_phy", r"u_rx_phy\."),
    ("u_link_rx", r"u_link_rx\."),
    ("u_cfg_apply", r"u_cfg_apply\."),
    ("u_core.u_ingest", r"u_core\.u_ingest\."),
    ("u_core.u_sequencer", r"u_core\.u_sequencer\."),
    ("u_core.u_check.back", r"u_core\.u_check\.back\."),
    ("u_core.u_check.delay", r"u_core\.u_check\.delay\."),
    ("u_core.u_check.check", r"u_core\.u_check\.check\."),
    ("u_core.u_check (rest)", r"u_core\.u_check\."),
    ("u_core.u_window.store", r"u_core\.u_window\.store\."),
    ("u_core.u_window row registers", r"u_core\.u_window\.window_rows\[\d+\]\.row_registers\."),
] + [
    ("u_core.u_window weights[%d]" % row, r"u_core\.u_window\.window_rows\[%d\]\.weights\." % row)
    for row in range(WEIGHT_ROWS)
] + [
    ("u_core.u_window (rest)", r"u_core\.u_window\."),
    ("u_core.u_median u", r"u_core\.u_median\.(first_u\.|stage\[\d+\]\.u\.|plane\[\d+\]\.u_line)"),
    ("u_core.u_median v", r"u_core\.u_median\.(first_v\.|stage\[\d+\]\.v\.|plane\[\d+\]\.v_line)"),
    ("u_core.u_median (shared)", r"u_core\.u_median\."),
    ("u_core (rest)", r"u_core\."),
    ("u_link_tx", r"u_link_tx\."),
    ("u_tx_phy", r"u_tx_phy\."),
    ("u_ctrl", r"u_ctrl\."),
    ("top level", r""),
]
LEAF_NAMES = [name for name, _ in LEAVES]
LEAF_PATTERNS = [(name, re.compile(pattern)) for name, pattern in LEAVES]

# Groups printed besides the leaves: every leaf that starts with the prefix.
GROUPS = [
    ("u_core", "u_core"),
    ("u_core.u_check", "u_core.u_check"),
    ("u_core.u_window", "u_core.u_window"),
    ("u_core.u_window weights[0..6]", "u_core.u_window weights"),
    ("u_core.u_median", "u_core.u_median"),
]

# Requirement rows: label, instances, LUTs, RAMs and multipliers per instance, and the leaves that make it.
ESTIMATES = [
    ("LVDS receive, deskew, deframe, CRC", 1, 1800, 4, 0, ["u_rx_phy", "u_link_rx"]),
    ("backward-flow row store and bilinear fetch", 1, 3500, 60, 8, ["u_core.u_check.back"]),
    ("flow and image delay, round-trip check", 1, 900, 45, 2,
     ["u_core.u_ingest", "u_core.u_check.delay", "u_core.u_check.check", "u_core.u_check (rest)"]),
    ("median window store", 1, 1500, 30, 0,
     ["u_core.u_window.store", "u_core.u_window row registers", "u_core.u_window (rest)"]),
    ("weight generator, one per window row", WEIGHT_ROWS, 1400, 1, 11,
     ["u_core.u_window weights[%d]" % row for row in range(WEIGHT_ROWS)]),
    ("weighted-median unit, one per flow component", 2, 15000, 0, 0,
     ["u_core.u_median u", "u_core.u_median v", "u_core.u_median (shared)"]),
    ("output framing and LVDS transmit", 1, 1200, 6, 0, ["u_link_tx", "u_tx_phy"]),
    ("register port, frame timing, counters, clock and reset supervision", 1, 1600, 0, 0,
     ["u_ctrl", "u_cfg_apply", "u_clock_reset", "u_core.u_sequencer", "u_core (rest)", "top level"]),
]
ESTIMATE_TOTALS = (50300, 152, 87)
DEVICE = {"LUT": 83640, "FF": 83640, "DP16KD": 208, "MULT18X18D": 156}


def leaf_of(name):
    for leaf, pattern in LEAF_PATTERNS:
        if pattern.match(name):
            return leaf
    fail("no unit for cell " + name)


def short_path(leaves):
    names = []
    for leaf in leaves:
        names.append(leaf.replace("u_core.u_window weights[0]", "u_core.u_window weights[0..6]"))
    return ", ".join(name for name in names if not re.search(r"weights\[[1-9]\]", name))


# INPUT FILES
def read_text(path, what):
    if not path.is_file():
        fail("%s missing: %s" % (what, path))
    return path.read_text(errors="replace")


def read_json(path, what):
    text = read_text(path, what)
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        fail("%s is not valid JSON (%s): %s" % (what, error, path))


# NETLIST
BEL = re.compile(r"X(\d+)/Y(\d+)/(\S+)$")


def kind_of(cell):
    kind = cell["type"]
    if kind == "TRELLIS_COMB":
        mode = cell.get("parameters", {}).get("MODE", "LOGIC")
        if mode == "CCU2":
            return "CCU2C"
        if mode in ("DPRAM", "RAMW_BLOCK"):
            return "RAM16"
        if mode == "LOGIC":
            return "LUT4"
        fail("TRELLIS_COMB of unknown mode %s" % mode)
    if kind == "TRELLIS_FF":
        return "FF"
    if kind in ("DP16KD", "MULT18X18D"):
        return kind
    return "other"


def bit_list(connections):
    for bits in connections.values():
        for bit in bits:
            if isinstance(bit, int):
                yield bit


def attribute_inserted(cells, owner, inserted):
    # Carry neighbours decide first, so a feed-out CCU2C lands with its adder and not with a wide fan-in.
    wanted = set()
    for name in inserted:
        wanted.update(bit_list(cells[name]["connections"]))
    users = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int) and bit in wanted:
                    users[bit].append((name, port))

    def vote(name, ports):
        votes = Counter()
        for port, bits in cells[name]["connections"].items():
            if ports and port not in ports:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    for other, _ in users[bit]:
                        if other != name and other in owner:
                            votes[owner[other]] += 1.0 / len(users[bit])
        return max(sorted(votes), key=votes.get) if votes else None

    pending = set(inserted)
    while pending:
        for ports in (("FCI", "FCO"), None):
            settled = {name: vote(name, ports) for name in pending}
            settled = {name: unit for name, unit in settled.items() if unit}
            if settled:
                break
        if not settled:
            break
        owner.update(settled)
        pending -= set(settled)
    return pending


# yosys names a mapped cell after a neighbouring net and the ports it took
# to get there. A step through an input port leaves the net's unit.
NAME_STEP = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_([A-Z]+\d*)")
OUTPUT_PORT = re.compile(r"^(Z|Q|F|S0|S1|COUT|DO\d*|DOA\d*|DOB\d*|P\d+)$")


def named_by_input(name):
    return any(not OUTPUT_PORT.match(step.group(2)) for step in NAME_STEP.finditer(name))


def attribute_by_loads(cells, owner, pending):
    # A cell waits until every load it has is settled, unless nothing settles
    # in a round. Loads at the top level (ports and top-level wires) do not vote.
    outputs, loads = {}, defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        outputs[name] = []
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    if directions.get(port) == "output":
                        outputs[name].append(bit)
                    else:
                        loads[bit].append(name)
    pending = set(pending)
    strict = True
    while pending:
        settled = {}
        for name in pending:
            sinks = [other for bit in outputs[name] for other in loads[bit] if other != name]
            known = [owner[other] for other in sinks if other in owner and owner[other] != "top level"]
            if not known or (strict and any(other in pending for other in sinks)):
                continue
            votes = Counter(known)
            settled[name] = max(sorted(votes), key=votes.get)
        if not settled and strict:
            strict = False
            continue
        if not settled:
            break
        strict = True
        owner.update(settled)
        pending -= set(settled)
    return pending


def read_placement(path):
    design = read_json(path, "routed netlist")
    modules = design.get("modules", {})
    if len(modules) != 1:
        fail("routed netlist %s holds %d modules, expected one" % (path, len(modules)))
    cells = next(iter(modules.values()))["cells"]
    if not cells:
        fail("routed netlist %s has no cells" % path)

    owner = {}
    inserted = []
    by_loads = {}
    io_units = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            hdlname = cell.get("attributes", {}).get("hdlname", "")
            io_units[name] = leaf_of(hdlname.split(" ")[0] + ".") if hdlname else "top level"
    for name, cell in cells.items():
        if name.startswith("$PACKER_"):
            owner[name] = "top level"
        elif name.startswith("$nextpnr_"):
            inserted.append(name)
        elif name in io_units:
            owner[name] = io_units[name]
        elif name.endswith("$IOL") and name[:-4] in io_units:
            owner[name] = io_units[name[:-4]]
        elif named_by_input(name) and "hdlname" not in cell.get("attributes", {}):
            by_loads[name] = leaf_of(name)
        else:
            owner[name] = leaf_of(name)
    # Cells that drive nothing settled keep the unit of their name.
    for name in attribute_by_loads(cells, owner, by_loads):
        owner[name] = by_loads[name]
    left = attribute_inserted(cells, owner, inserted)
    for name in left:
        owner[name] = "top level"

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            fail("cell %s is not placed in %s" % (name, path))
        match = BEL.match(bel)
        if not match:
            fail("cannot parse BEL %s of cell %s" % (bel, name))
        placed.append({"name": name, "type": cell["type"], "kind": kind_of(cell), "unit": owner[name],
                       "inserted": name.startswith("$nextpnr_"),
                       "x": int(match.group(1)), "y": int(match.group(2)), "bel": bel,
                       "cell": cell if cell["type"] in FIXED_TYPES + ("TRELLIS_IO", "IOLOGIC") else None})
    return {"cells": placed, "unattributed": len(left)}


# LOG
PATH_ROW = re.compile(r"^Info:\s+(clk-to-q|clk-skew|source|logic|routing|setup)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+"
                      r"(Source|Net)\s+(\S+)")
SINK_ROW = re.compile(r"^Info:\s+Sink\s+(\S+)")
PATH_SUMMARY = re.compile(r"^Info: (-?[\d.]+) ns logic, (-?[\d.]+) ns routing")


def cell_of_pin(pin):
    return pin.rsplit(".", 1)[0]


def read_log(path):
    try:
        lines, routed = routed_lines(path)
        clocks = routed_clocks(path, routed)
    except NoResult as error:
        fail(str(error))
    if CORE_CLOCK not in clocks:
        fail("no routed maximum frequency for %s in %s" % (CORE_CLOCK, path))

    title = "Info: Critical path report for clock '%s' " % CORE_CLOCK
    starts = [index for index, line in enumerate(routed) if line.startswith(title)]
    if not starts:
        fail("no section \"Critical path report for clock '%s'\" after routing in %s" % (CORE_CLOCK, path))
    rows, sinks, summary = [], [], None
    for line in routed[starts[-1] + 2:]:
        match = PATH_ROW.match(line)
        if match:
            rows.append((match.group(1), float(match.group(2)), float(match.group(3)), match.group(4),
                         match.group(5)))
            continue
        match = SINK_ROW.match(line)
        if match:
            sinks.append(match.group(1))
            continue
        match = PATH_SUMMARY.match(line)
        if match:
            summary = (float(match.group(1)), float(match.group(2)))
            break
        if re.match(r"^Info:\s+(Defined in:|\S+\.v:|\S+:\d)", line) or re.match(r"^Info:\s+/", line):
            continue
        if not line.strip():
            break
        fail("cannot parse line of the %s critical path in %s: %s" % (CORE_CLOCK, path, line))
    if summary is None:
        fail("the %s critical path in %s has no 'ns logic, ns routing' line" % (CORE_CLOCK, path))
    sources = [row for row in rows if row[3] == "Source"]
    if not sources or not sinks or rows[-1][0] != "setup":
        fail("the %s critical path in %s lacks its source, sink or setup row" % (CORE_CLOCK, path))
    path_data = {
        "start": cell_of_pin(sources[0][4]),
        "end": cell_of_pin(rows[-1][4]),
        "total": rows[-1][2],
        "logic": summary[0],
        "routing": summary[1],
        "steps": sum(1 for row in rows if row[0] == "logic"),
        "longest": max([row[1] for row in rows if row[0] == "routing"] or [0.0]),
        "cells": list(dict.fromkeys(cell_of_pin(row[4]) for row in sources)),
    }
    return {"clocks": clocks, "path": path_data, "finished": any("Program finished normally" in line
                                                                  for line in lines)}


def read_seed(folder):
    folder = Path(folder)
    if not folder.is_dir():
        fail("seed folder missing: %s" % folder)
    log = read_log(folder / "nextpnr.log")
    report = read_json(folder / "report.json", "nextpnr report")
    for key in ("fmax", "utilization"):
        if key not in report:
            fail("no '%s' in %s" % (key, folder / "report.json"))
    for name, figures in report["fmax"].items():
        label = CLOCK_ALIASES.get(name, name)
        if label not in log["clocks"]:
            fail("clock %s of report.json has no routed line in the log of %s" % (label, folder))
        if abs(figures["achieved"] - log["clocks"][label][0]) > 0.01:
            fail("%s: log gives %s %.2f MHz, report.json %.2f MHz" % (folder, label, log["clocks"][label][0],
                                                                    figures["achieved"]))
    placement = read_placement(folder / "routed.json")

    totals = Counter()
    for cell in placement["cells"]:
        totals[cell["type"]] += 1
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        used = report["utilization"].get(kind, {}).get("used")
        if used is None:
            fail("no %s in the utilization of %s" % (kind, folder / "report.json"))
        if used != totals[kind]:
            fail("%s: %d %s cells in routed.json, report.json says %d" % (folder, totals[kind], kind, used))

    status = folder / "status"
    seconds = folder / "seconds"
    return {"name": folder.name, "folder": folder, "log": log, "placement": placement,
            "status": status.read_text().strip() if status.is_file() else None,
            "seconds": seconds.read_text().strip() if seconds.is_file() else None}


# TABLES
def table(header, rows, rst):
    rows = [[str(value) for value in row] for row in rows]
    if rst:
        # A lone dash in a simple-table cell would start a bullet list.
        rows = [[row[0]] + ["" if text == "-" else text for text in row[1:]] for row in rows]
        widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
        lines.append(rule)
    else:
        lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
        lines += ["| " + " | ".join(row) + " |" for row in rows]
    return "\n".join(lines)


RUN_LABEL = []


def caption(text):
    return "**%s**" % ": ".join(RUN_LABEL + [text])


def thousands(value):
    return "{:,}".format(value)


def selected(cells, names):
    return [cell for cell in cells if cell["unit"] in names]


def unit_rows():
    rows = []
    for leaf in LEAF_NAMES:
        for group, prefix in GROUPS:
            members = [name for name in LEAF_NAMES if name.startswith(prefix)]
            if members and members[0] == leaf:
                rows.append((group + " (all)", members))
        rows.append((leaf, [leaf]))
    return rows


def lut_count(cells):
    counts = Counter(cell["kind"] for cell in cells)
    return counts["LUT4"] + counts["CCU2C"] + counts["RAM16"], counts


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def kind_row(label, cells):
    luts, counts = lut_count(cells)
    inserted = sum(1 for cell in cells if cell["inserted"] and cell["kind"] == "CCU2C")
    return [label, thousands(luts), thousands(counts["LUT4"]), thousands(counts["CCU2C"] // 2),
            thousands(inserted // 2), counts["RAM16"], thousands(counts["FF"]), counts["DP16KD"],
            counts["MULT18X18D"], counts["other"]]


def kinds_table(seed, rst):
    rows = []
    for label, leaves in unit_rows():
        cells = selected(seed["placement"]["cells"], leaves)
        if not cells:
            fail("%s: no placed cells for %s" % (seed["name"], label))
        rows.append(kind_row(label, cells))
    rows.append(kind_row("total", seed["placement"]["cells"]))
    header = ["unit", "LUTs", "LUT4", "CCU2C", "of which nextpnr's", "RAM LUTs", "FFs", "DP16KD", "MULT18X18D",
              "other"]
    return table(header, rows, rst)


def region_table(seed, rst):
    rows = []
    for label, leaves in unit_rows():
        cells = selected(seed["placement"]["cells"], leaves)
        xs = [cell["x"] for cell in cells]
        ys = [cell["y"] for cell in cells]
        rows.append([label, "%d-%d" % (min(xs), max(xs)), "%d-%d" % (min(ys), max(ys)),
                     "%d-%d" % (percentile(xs, 0.05), percentile(xs, 0.95)),
                     "%d-%d" % (percentile(ys, 0.05), percentile(ys, 0.95)),
                     "%.0f, %.0f" % (sum(xs) / len(xs), sum(ys) / len(ys))])
    header = ["unit", "X", "Y", "X 90%", "Y 90%", "centroid X, Y"]
    return table(header, rows, rst)


def hard_block_sites(cells, kind):
    rows = defaultdict(list)
    for cell in cells:
        if cell["kind"] == kind:
            rows[cell["y"]].append(cell["x"])
    parts = []
    for y in sorted(rows):
        span = "X%d" % min(rows[y]) if min(rows[y]) == max(rows[y]) else "X%d-%d" % (min(rows[y]), max(rows[y]))
        parts.append("Y%d %d (%s)" % (y, len(rows[y]), span))
    return ", ".join(parts) if parts else "-"


def blocks_table(seed, rst):
    rows = []
    for label, leaves in unit_rows():
        cells = selected(seed["placement"]["cells"], leaves)
        if any(cell["kind"] in ("DP16KD", "MULT18X18D") for cell in cells):
            rows.append([label, hard_block_sites(cells, "DP16KD"), hard_block_sites(cells, "MULT18X18D")])
    return table(["unit", "DP16KD rows and columns", "MULT18X18D rows and columns"], rows, rst)


def centroid_table(seeds, rst):
    rows = []
    for label, leaves in unit_rows():
        row = [label]
        for seed in seeds:
            cells = selected(seed["placement"]["cells"], leaves)
            xs = [cell["x"] for cell in cells]
            ys = [cell["y"] for cell in cells]
            row.append("%.0f, %.0f (%dx%d)" % (sum(xs) / len(xs), sum(ys) / len(ys),
                                              percentile(xs, 0.95) - percentile(xs, 0.05) + 1,
                                              percentile(ys, 0.95) - percentile(ys, 0.05) + 1))
        rows.append(row)
    return table(["unit"] + [seed["name"] for seed in seeds], rows, rst)


def iodb_banks(path):
    database = read_json(Path(path), "Trellis I/O database")
    banks = {}
    for pio in database.get("pio_metadata", []):
        banks[(pio["col"], pio["row"], pio["pio"])] = pio["bank"]
    if not banks:
        fail("no pio_metadata in " + str(path))
    return banks


def io_logic_mode(cell):
    parameters = cell["parameters"]
    mode = parameters.get("MODE")
    if mode == "IDDRXN":
        name = parameters.get("IDDRXN.MODE", "?").replace("IDDRX2", "IDDRX2F")
    elif mode == "ODDRXN":
        name = parameters.get("ODDRXN.MODE", "?").replace("ODDRX2", "ODDRX2F")
    else:
        name = mode or "?"
    delay_ports = [cell["connections"].get(port, []) for port in ("LOADN", "MOVE", "DIRECTION")]
    if any(isinstance(bit, int) for bits in delay_ports for bit in bits):
        name += " + DELAYF"
    return name


def fixed_rows(seed, banks):
    clocking, pins = [], []
    cells = seed["placement"]["cells"]
    logic = {cell["name"][:-4]: cell for cell in cells if cell["type"] == "IOLOGIC"}
    for cell in cells:
        if cell["type"] in FIXED_TYPES:
            clocking.append((cell["type"], cell["name"], cell["bel"]))
        elif cell["type"] == "TRELLIS_IO":
            match = re.match(r"X(\d+)/Y(\d+)/PIO([A-D])$", cell["bel"])
            if not match:
                fail("cannot parse I/O BEL %s of %s" % (cell["bel"], cell["name"]))
            bank = banks.get((int(match.group(1)), int(match.group(2)), match.group(3)))
            if bank is None:
                fail("I/O BEL %s of %s is not in the Trellis database" % (cell["bel"], cell["name"]))
            attributes = cell["cell"]["attributes"]
            direction = cell["cell"]["parameters"].get("DIR", "?").lower()
            port = cell["name"].split("$")[0]
            gear = logic.get(cell["name"])
            pins.append((bank, port, attributes.get("LOC", "?"), attributes.get("IO_TYPE", "?"), direction,
                         cell["bel"], gear["bel"] if gear else "-", io_logic_mode(gear["cell"]) if gear else "-"))
    order = {kind: index for index, kind in enumerate(FIXED_TYPES)}
    clocking.sort(key=lambda row: (order[row[0]], row[1]))
    pins.sort(key=lambda row: (row[0], re.sub(r"\d+", lambda m: m.group(0).zfill(3), row[1])))
    return clocking, pins


def fixed_tables(seeds, banks, rst):
    per_seed = [fixed_rows(seed, banks) for seed in seeds]
    clocking = []
    for index, (kind, name, bel) in enumerate(per_seed[0][0]):
        others = []
        for seed, (rows, _) in zip(seeds[1:], per_seed[1:]):
            match = [row for row in rows if row[1] == name]
            if not match:
                fail("%s has no %s %s" % (seed["name"], kind, name))
            others.append("same" if match[0][2] == bel else match[0][2])
        clocking.append([kind, name, bel] + others)
    header = ["primitive", "instance", "BEL " + seeds[0]["name"]] + [seed["name"] for seed in seeds[1:]]
    first = table(header, clocking, rst)

    pins = []
    for row in per_seed[0][1]:
        for seed, (_, rows) in zip(seeds[1:], per_seed[1:]):
            if row not in rows:
                fail("%s places port %s differently from %s" % (seed["name"], row[1], seeds[0]["name"]))
        pins.append([row[0], row[1], row[2], row[3], row[4], row[5], row[6], row[7]])
    second = table(["bank", "port", "ball", "standard", "dir", "PIO BEL", "IOLOGIC BEL", "I/O logic"], pins, rst)
    return first, second


def clock_table(seeds, rst):
    names = sorted({name for seed in seeds for name in seed["log"]["clocks"]},
                   key=lambda name: (name != CORE_CLOCK, name))
    rows = []
    for name in names:
        constraints = {seed["log"]["clocks"][name][1] for seed in seeds if name in seed["log"]["clocks"]}
        row = [name, "/".join("%.2f" % value for value in sorted(constraints))]
        for seed in seeds:
            if name not in seed["log"]["clocks"]:
                fail("%s has no routed figure for clock %s" % (seed["name"], name))
            achieved, _, verdict = seed["log"]["clocks"][name]
            row.append("%.2f%s" % (achieved, "" if verdict == "PASS" else " FAIL"))
        rows.append(row)
    return table(["clock", "target MHz"] + [seed["name"] + " MHz" for seed in seeds], rows, rst)


def path_units(seed):
    owners = {cell["name"]: cell["unit"] for cell in seed["placement"]["cells"]}
    units = []
    for name in seed["log"]["path"]["cells"]:
        if name not in owners:
            fail("%s: cell %s of the %s path is not in routed.json" % (seed["name"], name, CORE_CLOCK))
        if not units or units[-1] != owners[name]:
            units.append(owners[name])
    return units


def path_table(seeds, rst):
    rows = []
    for seed in seeds:
        path = seed["log"]["path"]
        target = seed["log"]["clocks"][CORE_CLOCK][1]
        units = path_units(seed)
        rows.append([seed["name"], "%.2f" % path["total"], "%.2f" % (1000.0 / target - path["total"]),
                     "%.2f" % path["logic"], "%.2f" % path["routing"], "%.2f" % path["longest"], path["steps"],
                     " > ".join(units)])
    first = table(["run", "total ns", "slack ns", "logic ns", "routing ns", "longest net ns", "cells",
                   "units from start to end"], rows, rst)
    cells = [[seed["name"], "``%s``" % seed["log"]["path"]["start"] if rst else seed["log"]["path"]["start"],
              "``%s``" % seed["log"]["path"]["end"] if rst else seed["log"]["path"]["end"]] for seed in seeds]
    second = table(["run", "start cell", "end cell"], cells, rst)
    return first, second


def utilisation_table(seed, rst):
    cells = seed["placement"]["cells"]
    claimed = [leaf for row in ESTIMATES for leaf in row[5]]
    missing = set(LEAF_NAMES) - set(claimed)
    if missing or len(claimed) != len(set(claimed)):
        fail("estimate rows do not cover every unit exactly once: " + ", ".join(sorted(missing)))
    rows = []
    sums = Counter()
    for label, count, luts, rams, multipliers, leaves in ESTIMATES:
        chosen = selected(cells, leaves)
        used, counts = lut_count(chosen)
        rows.append([label, count, thousands(count * luts), thousands(used),
                     "%.2f" % (used / float(count * luts)), thousands(counts["FF"]),
                     count * rams, counts["DP16KD"], count * multipliers, counts["MULT18X18D"]])
        sums.update({"estimate": count * luts, "luts": used, "ff": counts["FF"], "ram_estimate": count * rams,
                     "ram": counts["DP16KD"], "mult_estimate": count * multipliers,
                     "mult": counts["MULT18X18D"]})
    if (sums["estimate"], sums["ram_estimate"], sums["mult_estimate"]) != ESTIMATE_TOTALS:
        fail("estimate rows add up to %d LUTs, %d RAMs, %d multipliers, not %d, %d, %d" % (
            (sums["estimate"], sums["ram_estimate"], sums["mult_estimate"]) + ESTIMATE_TOTALS))
    rows.append(["total", "", thousands(sums["estimate"]), thousands(sums["luts"]),
                 "%.2f" % (sums["luts"] / float(sums["estimate"])), thousands(sums["ff"]),
                 sums["ram_estimate"], sums["ram"], sums["mult_estimate"], sums["mult"]])
    rows.append(["device", "", "", thousands(DEVICE["LUT"]), "", thousands(DEVICE["FF"]), "", DEVICE["DP16KD"], "",
                 DEVICE["MULT18X18D"]])
    header = ["requirement row", "count", "LUTs est.", "LUTs used", "used/est.", "FFs", "RAMs est.",
              "DP16KD", "mult. est.", "MULT18X18D"]
    first = table(header, rows, rst)

    per_instance = []
    for label, count, luts, rams, multipliers, leaves in ESTIMATES:
        if count == 1:
            continue
        figures = []
        for leaf in leaves:
            used, counts = lut_count(selected(cells, [leaf]))
            figures.append((leaf, used, counts["FF"], counts["DP16KD"], counts["MULT18X18D"]))
        for leaf, used, flops, blocks, products in figures:
            per_instance.append([leaf, thousands(luts) if "shared" not in leaf else "-", thousands(used),
                                 thousands(flops), rams if "shared" not in leaf else "-", blocks,
                                 multipliers if "shared" not in leaf else "-", products])
    second = table(["instance", "LUTs est.", "LUTs used", "FFs", "RAMs est.", "DP16KD", "mult. est.",
                    "MULT18X18D"], per_instance, rst)

    mapping = table(["requirement row", "instances"], [[row[0], short_path(row[5])] for row in ESTIMATES], rst)
    return first, second, mapping


# DOCUMENT
# Every sentence with a figure of the run is written here. The template holds
# only what does not change from run to run, or names the run it comes from.
NUMBER_WORDS = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten")


def words(number):
    return NUMBER_WORDS[number] if 0 <= number < len(NUMBER_WORDS) else str(number)


def prose(text):
    return textwrap.fill(text, 78, break_long_words=False, break_on_hyphens=False)


def span(values):
    low, high = min(values), max(values)
    return "%s" % low if low == high else "%s to %s" % (low, high)


def listing(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def box(cells):
    xs = [cell["x"] for cell in cells]
    ys = [cell["y"] for cell in cells]
    return "X %d to %d, Y %d to %d" % (percentile(xs, 0.05), percentile(xs, 0.95), percentile(ys, 0.05),
                                        percentile(ys, 0.95))


def run_intro(seeds, chosen, run):
    placers, options = set(), set()
    for seed in seeds:
        placers.add(read_text(seed["folder"] / "placer", "placer record").strip())
        options.add(read_text(seed["folder"] / "extra_options", "nextpnr option record").strip())
    how = "with ``--placer %s``" % listing(sorted(placers))
    how += " and no extra nextpnr option" if options == {""} else " and extra options %s" % listing(sorted(options))
    return ("The figures and tables of this document come from the release run of commit %s, %s side by "
            "side, each through ``scripts/pnr.sh`` %s. They are printed by ``scripts/floorplan_report.py`` "
            "from each seed's ``routed.json``, ``report.json`` and ``nextpnr.log`` (see Regenerating). "
            "Per-unit tables are from %s, the committed seed. Figures of earlier runs name their "
            "release or run record." % (run, listing(seed["name"] for seed in seeds), how, chosen))


def transmit_summary(seeds, main_seed):
    cells = selected(main_seed["placement"]["cells"], ["u_link_tx"])
    rates = ["%.1f" % seed["log"]["clocks"]["tx_sclk"][0] for seed in seeds if "tx_sclk" in seed["log"]["clocks"]]
    if len(rates) != len(seeds):
        fail("a seed has no routed tx_sclk figure")
    return ("In this run the transmit link of %s lies at %s (central 90%%), and tx_sclk reaches %s MHz on %s."
            % (main_seed["name"], box(cells), listing(rates), listing(seed["name"] for seed in seeds)))


def block_ram_summary(seeds):
    used = {len([cell for cell in seed["placement"]["cells"] if cell["kind"] == "DP16KD"]) for seed in seeds}
    if len(used) != 1:
        fail("the seeds place different numbers of DP16KD: %s" % sorted(used))
    used = used.pop()
    buffers = []
    row_counts = []
    between = 0
    for seed in seeds:
        blocks = [cell for cell in seed["placement"]["cells"] if cell["kind"] == "DP16KD"]
        line = sorted((cell["x"], cell["y"]) for cell in blocks if cell["unit"] == "u_link_tx")
        if not line:
            fail("%s places no line-buffer block" % seed["name"])
        buffers.append(tuple(line))
        row = line[0][1]
        row_counts.append(sum(1 for cell in blocks if cell["y"] == row))
        between += sum(1 for cell in blocks if cell["unit"] != "u_link_tx" and cell["y"] == row
                       and line[0][0] <= cell["x"] <= line[-1][0])
    sites = buffers[0]
    same = all(line == sites for line in buffers)
    text = "The design takes %d of the %d DP16KD. " % (used, DEVICE["DP16KD"])
    if same:
        text += ("The %s line-buffer blocks take the same sites on every seed (row Y %d, X %d to %d), and %s. "
                 % (words(len(sites)), sites[0][1], sites[0][0], sites[-1][0],
                    "no other block lies between them" if not between else
                    "%d blocks of other units lie between them over the seeds" % between))
    else:
        text += "The line-buffer blocks do not take the same sites on every seed. "
    per_row = DEVICE["DP16KD"] // 4
    text += ("Row Y %d holds %s blocks over the seeds. The whole row cannot be kept for the transmit side, "
             "because its %d sites would leave %d for the %d other blocks."
             % (sites[0][1], span(row_counts), per_row, DEVICE["DP16KD"] - per_row, used - len(sites)))
    return text


def fixed_summary(seeds, banks):
    per_seed = [fixed_rows(seed, banks) for seed in seeds]
    same = all(rows[0] == per_seed[0][0] for rows in per_seed)
    if same:
        return "Every clocking site and every I/O site is the same in all %s seeds of this run." % words(len(seeds))
    return ("The I/O sites are the same in all %s seeds of this run, and the clocking sites that differ are "
            "named in the first table." % words(len(seeds)))


def utilisation_summary(main_seed):
    cells = main_seed["placement"]["cells"]
    luts, counts = lut_count(cells)
    estimate, ram_estimate, multiplier_estimate = ESTIMATE_TOTALS
    return ("The whole design is %s LUTs against the estimate of %s, that is %.0f%% of the estimate and "
            "%.0f%% of the device. Block RAM is %d against %d, and multipliers %d against %d."
            % (thousands(luts), thousands(estimate), 100.0 * luts / estimate, 100.0 * luts / DEVICE["LUT"],
               counts["DP16KD"], ram_estimate, counts["MULT18X18D"], multiplier_estimate))


def clock_summary(seeds, committed):
    results = [timing_report.read_seed(seed["folder"]) for seed in seeds]
    lines, passed = timing_report.verdict(results, committed)
    met = [result["name"] for result in results if not result["failure"] and not result["missed"]]
    short = [result for result in results if result["failure"] or result["missed"]]
    others = [name for name in met if name != committed]
    text = "By this rule the run %s. " % ("passes" if passed else "FAILS")
    text += "The committed seed (%s) %s, and %s of the %s other seeds met every clock%s. " % (
        committed, "met every clock" if committed in met else "did not meet every clock", words(len(others)),
        words(len(results) - 1), " (%s)" % listing(others) if others else "")
    if short:
        text += "Not all four seeds met every clock: %s. " % "; ".join(
            "%s %s" % (result["name"], timing_report.outcome(result)) for result in short)
    else:
        text += "All four seeds met every clock. "
    holds = [result["hold"] for result in results if result["hold"] is not None]
    text += ("nextpnr printed no hold violation." if not any(holds) else
             "nextpnr printed %d hold violations over the seeds." % sum(holds))
    return text, results


def margin_table(results, rst):
    rows = []
    names = sorted({name for result in results for name in result["clocks"]}, key=timing_report.clock_order)
    for name in names:
        figures = [(result["clocks"][name], result["name"]) for result in results if name in result["clocks"]]
        (achieved, target), seed = min(figures)
        rows.append([name, "%.2f" % target, "%.2f" % achieved, seed, "%+.2f" % (achieved - target),
                     "%+.1f" % (100.0 * (achieved - target) / target)])
    return table(["clock", "target MHz", "lowest MHz", "on", "margin MHz", "margin %"], rows, rst)


def path_summary(seeds):
    inside, across, shares, longest = [], [], [], []
    for seed in seeds:
        path = seed["log"]["path"]
        units = path_units(seed)
        if len(units) == 1:
            inside.append("%s (%s)" % (seed["name"], units[0]))
        else:
            across.append("from %s on %s" % (" through ".join(units), seed["name"]))
        shares.append(100.0 * path["routing"] / path["total"])
        longest.append(path["longest"])
    parts = []
    if inside:
        parts.append("stays within one unit on " + listing(inside))
    if across:
        parts.append("runs " + listing(across))
    return ("The worst core_clk path %s. Routing is %.0f to %.0f%% of these paths, and their longest nets "
            "are %.2f to %.2f ns." % (" and ".join(parts), min(shares), max(shares), min(longest), max(longest)))


def document(seeds, main_seed, banks, run, committed):
    rst = True
    clock_text, results = clock_summary(seeds, committed)
    utilisation, instances, mapping = utilisation_table(main_seed, rst)
    clocking, pins = fixed_tables(seeds, banks, rst)
    paths, path_cells = path_table(seeds, rst)
    chosen = main_seed["name"]
    blocks = {
        "run_intro": prose(run_intro(seeds, chosen, run)),
        "owner_rule": prose(OWNER_RULE),
        "lut_rule": prose(LUT_RULE),
        "transmit_summary": prose(transmit_summary(seeds, main_seed)),
        "block_ram_summary": prose(block_ram_summary(seeds)),
        "regions": "\n".join([caption("Bounding box, central 90% and centroid in tiles, " + chosen), "",
                              region_table(main_seed, rst)]),
        "centroids": "\n".join([caption("Centroid X, Y and central 90% box in tiles per seed"), "",
                                centroid_table(seeds, rst)]),
        "blocks": "\n".join([caption("Block RAM and multiplier sites, " + chosen), "", blocks_table(main_seed, rst)]),
        "fixed_summary": prose(fixed_summary(seeds, banks)),
        "clocking": "\n".join([caption("Clocking sites"), "", clocking]),
        "pins": "\n".join([caption("I/O sites by bank (same in every seed)"), "", pins]),
        "utilisation": "\n".join([caption("Utilisation against the estimates, " + chosen), "", utilisation]),
        "instances": "\n".join([caption("Replicated units per instance, " + chosen), "", instances]),
        "mapping": "\n".join([caption("Instances in each requirement row"), "", mapping]),
        "utilisation_summary": prose(utilisation_summary(main_seed)),
        "kinds": "\n".join([caption("Placed cells by kind, " + chosen), "", kinds_table(main_seed, rst)]),
        "clock_summary": prose(clock_text),
        "margins": "\n".join([caption("Lowest margin of each clock over the seeds"), "", margin_table(results, rst)]),
        "runs": "\n".join([caption("Runs"), "", runs_table(seeds, rst)]),
        "clocks": "\n".join([caption("Maximum frequency after routing"), "", clock_table(seeds, rst)]),
        "paths": "\n".join([caption("Worst %s path per seed" % CORE_CLOCK), "", paths]),
        "path_cells": path_cells,
        "path_summary": prose(path_summary(seeds)),
    }
    out, used = [], set()
    for line in read_text(TEMPLATE, "document template").splitlines():
        match = re.match(r"^@@(\w+)@@$", line)
        if not match and "@@" in line:
            fail("template line is not a block on its own: " + line)
        if not match:
            out.append(line)
            continue
        if match.group(1) not in blocks:
            fail("template names no known block: " + line)
        used.add(match.group(1))
        out.append(blocks[match.group(1)])
    if used != set(blocks):
        fail("template leaves out " + ", ".join(sorted(set(blocks) - used)))
    return "\n".join(out).rstrip() + "\n"


def runs_table(seeds, rst):
    rows = [[seed["name"], seed["status"] or "?", seed["seconds"] or "?",
             "yes" if seed["log"]["finished"] else "no", seed["placement"]["unattributed"]]
            for seed in seeds]
    return table(["run", "nextpnr exit", "seconds", "log complete", "unattributed cells"], rows, rst)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Floorplan, utilisation and core_clk paths of routed seeds.")
    parser.add_argument("folders", nargs="+", help="seed folders with routed.json, report.json, nextpnr.log")
    parser.add_argument("--rst", action="store_true", help="reStructuredText tables instead of Markdown")
    parser.add_argument("--placement", help="seed folder name for the per-unit tables (default: the first)")
    parser.add_argument("--run", help="run name put in front of every table title, e.g. a commit")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--committed", default=timing_report.COMMITTED, help="folder name of the committed seed")
    parser.add_argument("--document", metavar="FILE",
                        help="write the whole floorplan document in reStructuredText to FILE")
    parser.add_argument("--table", action="append",
                        choices=["rule", "utilisation", "kinds", "regions", "blocks", "centroids", "fixed",
                                 "clocks", "paths", "runs"],
                        help="print only these tables (repeatable)")
    arguments = parser.parse_args()

    if arguments.run:
        RUN_LABEL.append(arguments.run)
    try:
        banks = iodb_banks(arguments.iodb)
        seeds = [read_seed(folder) for folder in arguments.folders]
        names = [seed["name"] for seed in seeds]
        if len(set(names)) != len(names):
            fail("two seed folders share a name: " + ", ".join(names))
        chosen = arguments.placement or names[0]
        if chosen not in names:
            fail("placement seed %s is not among %s" % (chosen, ", ".join(names)))
        main_seed = seeds[names.index(chosen)]
        if arguments.document:
            if not arguments.run:
                fail("--document needs --run, the commit of the run")
            if chosen != arguments.committed:
                fail("the document's per-unit tables are of the committed seed %s, not %s" % (
                    arguments.committed, chosen))
            text = document(seeds, main_seed, banks, arguments.run, arguments.committed)
            Path(arguments.document).write_text(text)
            print("floorplan_report: wrote %s" % arguments.document)
            return
        wanted = set(arguments.table or ["rule", "runs", "utilisation", "kinds", "regions", "blocks", "centroids",
                                         "fixed", "clocks", "paths"])
        rst = arguments.rst
        out = []

        if "rule" in wanted:
            out += [LUT_RULE, "", OWNER_RULE, ""]
        if "runs" in wanted:
            out += [caption("Runs"), "", runs_table(seeds, rst), ""]
        if "utilisation" in wanted:
            first, second, mapping = utilisation_table(main_seed, rst)
            out += [caption("Utilisation against the estimates, %s" % chosen), "", first, "",
                    caption("Replicated units per instance, %s" % chosen), "", second, "",
                    caption("Instances in each requirement row"), "", mapping, ""]
        if "kinds" in wanted:
            out += [caption("Placed cells by kind, %s" % chosen), "", kinds_table(main_seed, rst), ""]
        if "regions" in wanted:
            out += [caption("Bounding box, central 90%% and centroid in tiles, %s" % chosen), "",
                    region_table(main_seed, rst), ""]
        if "blocks" in wanted:
            out += [caption("Block RAM and multiplier sites, %s" % chosen), "", blocks_table(main_seed, rst), ""]
        if "centroids" in wanted:
            out += [caption("Centroid X, Y and central 90% box in tiles per seed"), "", centroid_table(seeds, rst), ""]
        if "fixed" in wanted:
            clocking, pins = fixed_tables(seeds, banks, rst)
            out += [caption("Clocking sites"), "", clocking, "",
                    caption("I/O sites by bank (same in every seed)"), "", pins, ""]
        if "clocks" in wanted:
            out += [caption("Maximum frequency after routing"), "", clock_table(seeds, rst), ""]
        if "paths" in wanted:
            first, second = path_table(seeds, rst)
            out += [caption("Worst %s path per seed" % CORE_CLOCK), "", first, "", second, ""]
        print("\n".join(out).rstrip())
    except ReportError as error:
        sys.exit("floorplan_report: " + str(error))


if __name__ == "__main__":
    main()
