#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

VCCIO_OF_STANDARD = {"LVDS": "2.5 V", "LVCMOS25": "2.5 V", "LVCMOS33": "3.3 V"}
DIFFERENTIAL = {"LVDS"}


class AuditError(Exception):
    pass


class Audit:
    def __init__(self):
        self.failures = []
        self.checks = 0

    def check(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures.append(message)
        return condition


def read_text(path, what):
    if not os.path.isfile(path):
        raise AuditError(f"{what} not found: {path}")
    with open(path, encoding="utf-8") as handle:
        return handle.read()


# RST SECTIONS AND SIMPLE TABLES

def rst_section(text, title, path):
    lines = text.split("\n")
    heading = re.compile(r"^([=\-~^\"'`#*+])\1+\s*$")
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and heading.match(lines[index + 1]):
            start = index + 2
            end = len(lines)
            for later in range(start, len(lines) - 1):
                if (lines[later].strip() and heading.match(lines[later + 1])
                        and len(lines[later + 1].strip()) >= len(lines[later].strip())):
                    end = later
                    break
            return lines[start:end]
    raise AuditError(f"{path}: section '{title}' not found")


def rst_table(section, title, path):
    border = re.compile(r"^=+( +=+)*\s*$")
    rows = [number for number, line in enumerate(section) if border.match(line)]
    if len(rows) < 3:
        raise AuditError(f"{path}: section '{title}' has no complete simple table")
    top, middle, bottom = rows[0], rows[1], rows[2]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", section[top])]

    def cells(line):
        values = []
        for column, (start, _) in enumerate(spans):
            end = spans[column + 1][0] if column + 1 < len(spans) else len(line)
            values.append(line[start:end].strip())
        return values

    header = [cell.lower() for cell in cells(section[top + 1])]
    body = []
    for line in section[middle + 1:bottom]:
        if not line.strip():
            raise AuditError(f"{path}: blank line inside table '{title}'")
        values = cells(line)
        if values[0] == "":
            if not body:
                raise AuditError(f"{path}: table '{title}' starts with a continuation line")
            for column, value in enumerate(values):
                if value:
                    body[-1][column] = (body[-1][column] + " " + value).strip()
        else:
            body.append(values)
    return header, [dict(zip(header, values)) for values in body]


def require_columns(header, wanted, title, path):
    missing = [name for name in wanted if name not in header]
    if missing:
        raise AuditError(f"{path}: table '{title}' lacks column(s) {', '.join(missing)}")


def section_table(text, title, path, columns):
    header, rows = rst_table(rst_section(text, title, path), title, path)
    require_columns(header, columns, title, path)
    return rows


def parse_megahertz(text, where):
    match = re.fullmatch(r"([0-9]+(?:\.[0-9]+)?) MHz", text)
    if not match:
        raise AuditError(f"{where}: cannot parse frequency '{text}'")
    return float(match.group(1))


# FROZEN PLAN

def load_pin_plan(path):
    text = read_text(path, "pin plan")
    title = "Port table"
    rows = section_table(text, title, path, ["port", "dir", "ball", "complement", "bank", "vccio",
                                             "standard", "attributes"])
    ports = {}
    for row in rows:
        where = f"{path}: port '{row['port']}'"
        if not re.fullmatch(r"[a-z_0-9]+(\[[0-9]+\])?", row["port"]):
            raise AuditError(f"{where}: cannot parse the port name")
        if row["port"] in ports:
            raise AuditError(f"{where}: listed twice")
        if not re.fullmatch(r"[A-Z]{1,2}[0-9]{1,2}", row["ball"]):
            raise AuditError(f"{where}: cannot parse ball '{row['ball']}'")
        if row["complement"] != "-" and not re.fullmatch(r"[A-Z]{1,2}[0-9]{1,2}", row["complement"]):
            raise AuditError(f"{where}: cannot parse complement '{row['complement']}'")
        if not row["bank"].isdigit():
            raise AuditError(f"{where}: cannot parse bank '{row['bank']}'")
        if row["dir"] not in ("in", "out"):
            raise AuditError(f"{where}: cannot parse direction '{row['dir']}'")
        if row["standard"] not in VCCIO_OF_STANDARD:
            raise AuditError(f"{where}: unknown standard '{row['standard']}'")
        attributes = {}
        if row["attributes"] != "-":
            for token in row["attributes"].split():
                if not re.fullmatch(r"[A-Z_]+=[A-Z0-9_.]+", token):
                    raise AuditError(f"{where}: cannot parse attribute '{token}'")
                key, value = token.split("=")
                attributes[key] = value
        row["attribute_set"] = attributes
        ports[row["port"]] = row
    if not ports:
        raise AuditError(f"{path}: port table is empty")
    return ports


def load_clock_plan(path):
    text = read_text(path, "clock plan")
    title = "Clock table"
    rows = section_table(text, title, path, ["clock", "net", "frequency", "constraint"])
    clocks = {}
    for row in rows:
        where = f"{path}: clock '{row['clock']}'"
        if row["constraint"] not in ("PORT", "NET", "derived"):
            raise AuditError(f"{where}: cannot parse constraint '{row['constraint']}'")
        row["megahertz"] = parse_megahertz(row["frequency"], where)
        if row["clock"] in clocks:
            raise AuditError(f"{where}: listed twice")
        clocks[row["clock"]] = row
    if not clocks:
        raise AuditError(f"{path}: clock table is empty")

    title = "Clock-domain crossings"
    rows = section_table(text, title, path, ["from", "to", "bound ns"])
    crossings = {}
    for row in rows:
        where = f"{path}: crossing {row['from']} -> {row['to']}"
        for end in (row["from"], row["to"]):
            if end != "async" and end not in clocks:
                raise AuditError(f"{where}: '{end}' is not in the clock table")
        if not re.fullmatch(r"[0-9]+(\.[0-9]+)?", row["bound ns"]):
            raise AuditError(f"{where}: cannot parse bound '{row['bound ns']}'")
        key = (row["from"], row["to"])
        if key in crossings:
            raise AuditError(f"{where}: listed twice")
        crossings[key] = float(row["bound ns"])
    return clocks, crossings


def load_pin_routes(path):
    text = read_text(path, "timing budgets")
    title = "SPI input routes"
    rows = section_table(text, title, path, ["pin", "first flop", "bound ns", "skew to spi_sck ns"])
    routes = {}
    for row in rows:
        where = f"{path}: SPI route of '{row['pin']}'"
        match = re.fullmatch(r"([a-z_]+)\[0\]", row["first flop"])
        if not match:
            raise AuditError(f"{where}: cannot parse first flop '{row['first flop']}'")
        if not re.fullmatch(r"[0-9]+\.[0-9]+", row["bound ns"]):
            raise AuditError(f"{where}: cannot parse bound '{row['bound ns']}'")
        skew = row["skew to spi_sck ns"]
        if skew != "-" and not re.fullmatch(r"[0-9]+\.[0-9]+", skew):
            raise AuditError(f"{where}: cannot parse skew '{skew}'")
        routes[row["pin"]] = {"flop": match.group(1), "bound": float(row["bound ns"]),
                              "skew": None if skew == "-" else float(skew)}
    if "spi_sck" not in routes or len(routes) != 3:
        raise AuditError(f"{path}: table '{title}' must list spi_sck, spi_cs_n and spi_mosi")
    return routes


# LPF

def load_lpf(path):
    text = read_text(path, "LPF")
    locates, iobufs, frequencies = [], [], []
    statement = ""
    for number, raw in enumerate(text.split("\n"), 1):
        line = re.split(r"#|//", raw, maxsplit=1)[0].strip()
        if not line:
            continue
        statement = (statement + " " + line).strip()
        if not statement.endswith(";"):
            continue
        body = statement[:-1].strip()
        statement = ""
        where = f"{path}:{number}"
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', body)
        if match:
            locates.append((match.group(1), match.group(2), where))
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)', body)
        if match:
            attributes = {}
            for token in match.group(2).split():
                key, value = token.split("=")
                if key in attributes:
                    raise AuditError(f"{where}: attribute {key} given twice")
                attributes[key] = value
            iobufs.append((match.group(1), attributes, where))
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s*(MHZ|KHZ|HZ)',
                             body, re.IGNORECASE)
        if match:
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[match.group(4).upper()]
            frequencies.append((match.group(1).upper(), match.group(2),
                                float(match.group(3)) * scale, where))
            continue
        raise AuditError(f"{where}: cannot parse LPF statement '{body}'")
    if statement:
        raise AuditError(f"{path}: statement without a closing ';': '{statement}'")
    return locates, iobufs, frequencies


# CHECKS

def check_lpf(audit, ports, clocks, lpf):
    locates, iobufs, frequencies = lpf

    seen = {}
    for port, ball, where in locates:
        if not audit.check(port in ports, f"{where}: LOCATE for '{port}', which the pin plan does not list"):
            continue
        audit.check(port not in seen, f"{where}: second LOCATE for '{port}'")
        seen[port] = ball
        audit.check(ball == ports[port]["ball"],
                    f"{where}: '{port}' on ball {ball}, the pin plan has {ports[port]['ball']}")
    for port in ports:
        audit.check(port in seen, f"LPF: no LOCATE for '{port}'")

    seen = {}
    for port, attributes, where in iobufs:
        if not audit.check(port in ports, f"{where}: IOBUF for '{port}', which the pin plan does not list"):
            continue
        audit.check(port not in seen, f"{where}: second IOBUF for '{port}'")
        seen[port] = attributes
        plan = ports[port]
        audit.check(attributes.get("IO_TYPE") == plan["standard"],
                    f"{where}: '{port}' IO_TYPE={attributes.get('IO_TYPE')}, the pin plan has {plan['standard']}")
        others = {key: value for key, value in attributes.items() if key != "IO_TYPE"}
        audit.check(others == plan["attribute_set"],
                    f"{where}: '{port}' attributes {sorted(others.items())}, "
                    f"the pin plan has {sorted(plan['attribute_set'].items())}")
    for port in ports:
        audit.check(port in seen, f"LPF: no IOBUF for '{port}'")

    wanted = {(row["constraint"], row["net"]): row for row in clocks.values()
              if row["constraint"] != "derived"}
    seen = set()
    for kind, name, megahertz, where in frequencies:
        key = (kind, name)
        if not audit.check(key in wanted, f"{where}: FREQUENCY {kind} '{name}' is not in the clock table"):
            continue
        audit.check(key not in seen, f"{where}: second FREQUENCY for '{name}'")
        seen.add(key)
        audit.check(abs(megahertz - wanted[key]["megahertz"]) < 1e-6,
                    f"{where}: '{name}' at {megahertz:g} MHz, the clock table has {wanted[key]['megahertz']:g} MHz")
    for key in wanted:
        audit.check(key in seen, f"LPF: no FREQUENCY {key[0]} '{key[1]}'")


def check_iodb(audit, ports, path):
    database = json.loads(read_text(path, "Trellis iodb"))
    if PACKAGE not in database.get("packages", {}):
        raise AuditError(f"{path}: package {PACKAGE} missing")
    package = database["packages"][PACKAGE]
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}
    at = {(site["row"], site["col"], site["pio"]): ball for ball, site in package.items()}

    bank_vccio = {}
    used = {}
    for port, plan in ports.items():
        ball = plan["ball"]
        if not audit.check(ball in package, f"pin plan: '{port}' ball {ball} is not in {PACKAGE}"):
            continue
        site = package[ball]
        entry = metadata.get((site["row"], site["col"], site["pio"]))
        if not audit.check(entry is not None, f"pin plan: ball {ball} has no PIO metadata"):
            continue
        audit.check(str(entry["bank"]) == plan["bank"],
                    f"pin plan: '{port}' ball {ball} is in bank {entry['bank']}, the table says {plan['bank']}")
        audit.check(ball not in used, f"pin plan: ball {ball} used by '{used.get(ball)}' and '{port}'")
        used[ball] = port
        audit.check(VCCIO_OF_STANDARD[plan["standard"]] == plan["vccio"],
                    f"pin plan: '{port}' {plan['standard']} needs VCCIO {VCCIO_OF_STANDARD[plan['standard']]}")
        previous = bank_vccio.setdefault(plan["bank"], plan["vccio"])
        audit.check(previous == plan["vccio"], f"pin plan: bank {plan['bank']} has two VCCIO values")
        if plan["standard"] in DIFFERENTIAL:
            audit.check(site["pio"] == "A", f"pin plan: differential '{port}' must use a PIO A ball, {ball} is PIO {site['pio']}")
            partner = at.get((site["row"], site["col"], "B"))
            audit.check(partner == plan["complement"],
                        f"pin plan: '{port}' complement of {ball} is {partner}, the table says {plan['complement']}")
            if partner:
                audit.check(partner not in used, f"pin plan: complement {partner} of '{port}' is also used")
                used[partner] = port
        else:
            audit.check(plan["complement"] == "-", f"pin plan: single-ended '{port}' lists a complement")


def clock_name(raw, clocks):
    if raw == "<async>":
        return "async"
    name = raw.split(" ", 1)[1] if " " in raw else raw
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    by_net = {row["net"]: clock for clock, row in clocks.items()}
    if name in by_net:
        return by_net[name]
    stem = name.split("$", 1)[0]
    return by_net.get(stem)


def check_nextpnr_log(audit, clocks, crossings, path, require_routed):
    text = read_text(path, "nextpnr log")
    constrained = {}
    for match in re.finditer(r"constraining clock net '([^']+)' to ([0-9.]+) MHz", text):
        constrained[match.group(1)] = float(match.group(2))
    if not constrained:
        raise AuditError(f"{path}: no 'constraining clock net' lines")
    wanted = {row["net"]: row["megahertz"] for row in clocks.values() if row["constraint"] != "derived"}
    for net, megahertz in constrained.items():
        if audit.check(net in wanted, f"{path}: nextpnr constrains '{net}', which the clock table does not"):
            audit.check(abs(megahertz - wanted[net]) < 0.01,
                        f"{path}: nextpnr constrains '{net}' to {megahertz:g} MHz, the clock table has {wanted[net]:g} MHz")
    for net in wanted:
        audit.check(net in constrained, f"{path}: nextpnr does not constrain '{net}'")

    # Only the report after routing counts. The one after placement holds estimates.
    routed = text.rfind("Routing complete.")
    if routed < 0:
        if require_routed:
            raise AuditError(f"{path}: the log does not reach 'Routing complete.'")
        return
    pattern = re.compile(r"Max delay ((?:posedge|negedge) \S+|<async>)\s+-> ((?:posedge|negedge) \S+|<async>)\s*: ([0-9.]+) ns")
    delays = pattern.findall(text[routed:])
    if not delays:
        raise AuditError(f"{path}: no cross-domain 'Max delay' lines after routing")
    for source, sink, delay in delays:
        start, end = clock_name(source, clocks), clock_name(sink, clocks)
        if not audit.check(start is not None and end is not None,
                           f"{path}: crossing '{source}' -> '{sink}' names a clock not in the clock table"):
            continue
        if start == end and start != "async":
            continue
        bound = crossings.get((start, end))
        if audit.check(bound is not None, f"{path}: crossing {start} -> {end} is not listed in the crossing table"):
            print(f"audit: crossing {start} -> {end} routed {delay} ns, bound {bound:g} ns")
            audit.check(float(delay) < bound,
                        f"{path}: crossing {start} -> {end} routed {delay} ns, bound {bound:g} ns")


def check_async_paths(audit, clocks, crossings, path, routes=None):
    text = read_text(path, "asynchronous path table")
    lines = [line for line in text.split("\n") if line.strip()]
    if not lines or lines[0].split("\t") != ["source", "sink", "port", "clock", "luts", "route_ns", "total_ns"]:
        raise AuditError(f"{path}: no header line")
    if len(lines) == 1:
        raise AuditError(f"{path}: no paths")
    first_flops = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] == "ERROR":
            raise AuditError(f"{path}: the post-route script failed: {' '.join(fields[1:])}")
        if len(fields) != 7 or not re.fullmatch(r"[0-9]+\.[0-9]+", fields[6]):
            raise AuditError(f"{path}:{number}: cannot parse '{line}'")
        source, sink, _, clock, luts, _, total = fields
        pin = source.split("$", 1)[0]
        if routes is not None and pin in routes and luts == "0":
            if not audit.check(re.fullmatch(r".*\.%s_TRELLIS_FF_Q(_[0-9]+)?" % routes[pin]["flop"], sink),
                               f"{path}:{number}: {pin} reaches {sink} without a LUT, not a {routes[pin]['flop']} flop"):
                continue
            audit.check(pin not in first_flops, f"{path}:{number}: {pin} reaches a second flop without a LUT")
            first_flops[pin] = float(total)
        end = clock_name(clock, clocks)
        if not audit.check(end is not None, f"{path}:{number}: {sink} is clocked by '{clock}', not in the clock table"):
            continue
        bound = crossings.get(("async", end))
        if audit.check(bound is not None, f"{path}:{number}: crossing async -> {end} is not listed in the crossing table"):
            audit.check(float(total) < bound,
                        f"{path}:{number}: {source} -> {sink} routed {total} ns, bound of async -> {end} {bound:g} ns")
    if routes is None:
        return
    for pin, route in sorted(routes.items()):
        if not audit.check(pin in first_flops, f"{path}: no route from {pin} to its first flop"):
            continue
        print(f"audit: {pin} to its first flop {first_flops[pin]:.2f} ns, bound {route['bound']:.2f} ns")
        audit.check(first_flops[pin] < route["bound"],
                    f"{path}: {pin} to its first flop routed {first_flops[pin]:.2f} ns, bound {route['bound']:.2f} ns")
        if route["skew"] is not None and "spi_sck" in first_flops:
            skew = first_flops[pin] - first_flops["spi_sck"]
            print(f"audit: {pin} less spi_sck {skew:+.2f} ns, bound {route['skew']:.2f} ns either way")
            audit.check(abs(skew) < route["skew"],
                        f"{path}: {pin} route differs from spi_sck by {skew:+.2f} ns, bound {route['skew']:.2f} ns")


def main():
    parser = argparse.ArgumentParser(description="Audit the LPF and nextpnr clocks against the frozen pin and clock plan.")
    parser.add_argument("--lpf", default=os.path.join(REPO, "constraints", "mansard.lpf"))
    parser.add_argument("--pins", default=os.path.join(REPO, "doc", "pin_plan.rst"))
    parser.add_argument("--clocks", default=os.path.join(REPO, "doc", "clocks_resets.rst"))
    parser.add_argument("--budgets", default=os.path.join(REPO, "doc", "timing_budgets.rst"))
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--nextpnr-log", help="nextpnr log to check (pack clocks, and crossings if routed)")
    parser.add_argument("--require-routed", action="store_true", help="the log must hold the cross-domain report")
    parser.add_argument("--async-paths", help="table of paths from RESET_N and the PLL locks (scripts/pnr_async_paths.py)")
    arguments = parser.parse_args()

    audit = Audit()
    try:
        ports = load_pin_plan(arguments.pins)
        clocks, crossings = load_clock_plan(arguments.clocks)
        lpf = load_lpf(arguments.lpf)
        check_lpf(audit, ports, clocks, lpf)
        check_iodb(audit, ports, arguments.iodb)
        if arguments.nextpnr_log:
            check_nextpnr_log(audit, clocks, crossings, arguments.nextpnr_log, arguments.require_routed)
        elif arguments.require_routed:
            raise AuditError("--require-routed needs --nextpnr-log")
        if arguments.async_paths:
            routes = load_pin_routes(arguments.budgets)
            check_async_paths(audit, clocks, crossings, arguments.async_paths, routes)
    except AuditError as error:
        print(f"FAIL: {error}")
        print("audit: could not run to the end")
        return 2
    except Exception as error:
        print(f"FAIL: audit crashed: {type(error).__name__}: {error}")
        return 3

    for failure in audit.failures:
        print(f"FAIL: {failure}")
    print(f"audit: {audit.checks} checks, {len(audit.failures)} failures")
    return 1 if audit.failures else 0


if __name__ == "__main__":
    sys.exit(main())
