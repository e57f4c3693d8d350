#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# nextpnr 0.11 checks min delays on every run and prints these lines only when
# a path fails, so their absence in a complete log is a hold pass.
HOLD_FAIL = re.compile(r"Hold/min time violation")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
CLOCK_ALIASES = {"$glbnet$rx_sclk": "rx_sclk", "$glbnet$tx_sclk": "tx_sclk",
                 "u_clock_reset.core_pll_out": "core_pll_out", "u_clock_reset.reg_pll_out": "reg_pll_out"}
MAX_FREQUENCY = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                           r"\((PASS|FAIL) at ([\d.]+) MHz\)")
CLOCK_FAIL = re.compile(r"^ERROR: Max frequency for clock\s+'[^']+': [\d.]+ MHz \(FAIL at [\d.]+ MHz\)$")

# The fabric clocks of the LPF. A seed that reports none of them has no result.
REQUIRED_CLOCKS = ("core_clk", "reg_clk", "rx_sclk", "tx_sclk")
COMMITTED = "seed1"
OTHER_SEEDS = 3


class NoResult(Exception):
    pass


def clock_order(name):
    return (name != "core_clk", name)


# LOG AND REPORT
def routed_lines(path):
    if not path.is_file():
        raise NoResult("no nextpnr log " + str(path))
    lines = path.read_text(errors="replace").splitlines()
    done = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not done:
        raise NoResult("no 'Routing complete' in %s, the run did not route" % path)
    return lines, lines[done[-1]:]


def routed_clocks(path, routed):
    clocks = {}
    for line in routed:
        match = MAX_FREQUENCY.match(line)
        if match:
            clocks[CLOCK_ALIASES.get(match.group(1), match.group(1))] = (
                float(match.group(2)), float(match.group(4)), match.group(3))
        elif "Max frequency for clock" in line:
            raise NoResult("cannot parse line of %s: %s" % (path, line))
    if not clocks:
        raise NoResult("no routed 'Max frequency for clock' lines in %s" % path)
    return clocks


def read_seed(folder):
    folder = Path(folder)
    result = {"name": folder.name, "clocks": {}, "missed": [], "failure": None, "hold": None, "seconds": None}
    try:
        read_into(folder, result)
    except NoResult as error:
        result["failure"] = str(error)
    return result


def read_into(folder, result):
    if not folder.is_dir():
        raise NoResult("no seed folder " + str(folder))
    status_path = folder / "status"
    if not status_path.is_file():
        raise NoResult("no nextpnr exit status in " + str(folder))
    status = status_path.read_text().strip()
    if not status.isdigit():
        raise NoResult("nextpnr exit status '%s' in %s" % (status, folder))
    options = folder / "extra_options"
    if not options.is_file():
        raise NoResult("no record of the nextpnr options in " + str(folder))
    if options.read_text().strip():
        raise NoResult("run used extra nextpnr options: " + options.read_text().strip())

    lines, routed = routed_lines(folder / "nextpnr.log")
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        raise NoResult("nextpnr did not finish normally, see %s" % (folder / "nextpnr.log"))
    logged = routed_clocks(folder / "nextpnr.log", routed)

    report_path = folder / "report.json"
    if not report_path.is_file():
        raise NoResult("no nextpnr report " + str(report_path))
    try:
        fmax = json.loads(report_path.read_text())["fmax"]
        figures = {CLOCK_ALIASES.get(name, name): (float(values["achieved"]), float(values["constraint"]))
                   for name, values in fmax.items()}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise NoResult("cannot read the fmax section of %s (%s)" % (report_path, error))
    for name in REQUIRED_CLOCKS:
        if name not in figures:
            raise NoResult("no figure for %s in %s" % (name, report_path))
    for name, (achieved, target) in figures.items():
        if name not in logged:
            raise NoResult("clock %s of report.json has no routed line in the log" % name)
        if abs(logged[name][0] - achieved) > 0.01 or abs(logged[name][1] - target) > 0.01:
            raise NoResult("%s: log gives %.2f/%.2f MHz, report.json %.2f/%.2f MHz" % (
                name, logged[name][0], logged[name][1], achieved, target))
    result["clocks"] = figures

    count = HOLD_COUNT.search("\n".join(lines))
    result["hold"] = int(count.group(1)) if count else sum(1 for line in lines if HOLD_FAIL.search(line))
    for name in sorted(figures, key=clock_order):
        achieved, target = figures[name]
        if achieved < target:
            result["missed"].append("%s %.2f MHz against %.2f MHz" % (name, achieved, target))
    if result["hold"]:
        result["missed"].append("hold, %d violations" % result["hold"])

    # nextpnr exits 1 when a clock misses its target. Any other error, or an
    # error exit with every clock met, is a tool failure.
    errors = [line for line in lines if line.startswith("ERROR:") and not CLOCK_FAIL.match(line)]
    if errors:
        raise NoResult("nextpnr error: " + errors[0])
    if status != "0" and not result["missed"]:
        raise NoResult("nextpnr exited with %s although every clock was met" % status)
    seconds = folder / "seconds"
    if seconds.is_file() and seconds.read_text().strip().isdigit():
        result["seconds"] = int(seconds.read_text())


def outcome(result):
    if result["failure"]:
        return "no result, " + result["failure"]
    if result["missed"]:
        return "missed " + ", ".join(result["missed"])
    return "met every clock"


# RELEASE RULE
def verdict(results, committed=COMMITTED, others_needed=OTHER_SEEDS):
    """Lines to print and whether the release rule is met."""
    problems = []
    names = [result["name"] for result in results]
    if len(set(names)) != len(names):
        problems.append("two seed folders share a name: " + ", ".join(names))
    if committed not in names:
        problems.append("committed seed %s has no folder" % committed)
    others = [result for result in results if result["name"] != committed]
    if len(others) != others_needed:
        problems.append("%d other seeds, the release rule needs %d" % (len(others), others_needed))
    for result in results:
        if result["failure"]:
            problems.append("%s has no result" % result["name"])
    reported = set(REQUIRED_CLOCKS).union(*(result["clocks"] for result in results if not result["failure"]))
    for result in results:
        missing = sorted(reported - set(result["clocks"]))
        if missing and not result["failure"]:
            problems.append("%s reports no %s" % (result["name"], ", ".join(missing)))

    def met(result):
        return not result["failure"] and not result["missed"]

    lines = []
    committed_met = any(met(result) for result in results if result["name"] == committed)
    others_met = [result["name"] for result in others if met(result)]
    lines.append("committed seed %s: %s" % (committed, "met every clock" if committed_met else "NOT met"))
    lines.append("other seeds meeting every clock: %d of %d%s" % (
        len(others_met), len(others), " (%s)" % ", ".join(others_met) if others_met else ""))
    short = [result for result in results if not met(result)]
    if short or problems:
        lines.append("not all four seeds met every clock: " + "; ".join(
            "%s %s" % (result["name"], outcome(result)) for result in short) if short else
            "not all four seeds met every clock")
    else:
        lines.append("all four seeds met every clock")

    lines.append("lowest margin of each clock over the four seeds:")
    for name in sorted(reported, key=clock_order):
        figures = [(result["clocks"][name], result["name"]) for result in results if name in result["clocks"]]
        if not figures:
            lines.append("  %-13s no figure" % name)
            continue
        (achieved, target), seed = min(figures)
        lines.append("  %-13s %7.2f MHz on %s, %+.2f MHz (%+.1f%%) against %.2f MHz" % (
            name, achieved, seed, achieved - target, 100.0 * (achieved - target) / target, target))

    if not committed_met:
        problems.append("committed seed %s did not meet every clock" % committed)
    if not others_met:
        problems.append("none of the other seeds met every clock")
    if problems:
        lines.append("timing: FAILED, " + "; ".join(problems))
    else:
        lines.append("timing: release rule met (committed seed and %d of %d others)" % (len(others_met), len(others)))
    return lines, not problems


def print_table(results):
    clocks = sorted({name for result in results for name in result["clocks"]}, key=clock_order)
    print("%-8s %s %6s %8s" % ("run", " ".join("%13s" % name for name in clocks), "hold", "seconds"))
    for result in results:
        cells = []
        for name in clocks:
            figures = result["clocks"].get(name)
            cells.append("%13s" % ("%.1f/%.0f" % figures if figures else "-"))
        hold = "?" if result["hold"] is None else result["hold"]
        print("%-8s %s %6s %8s" % (result["name"], " ".join(cells), hold,
                                   "?" if result["seconds"] is None else result["seconds"]))
        if result["failure"] or result["missed"]:
            print("    " + outcome(result))


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Timing of the routed seeds and the release rule.")
    parser.add_argument("--committed", default=COMMITTED, help="folder name of the committed seed")
    parser.add_argument("--seed", action="store_true",
                        help="record one seed's result, failing only when the seed has none")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    if arguments.seed:
        results = [read_seed(folder) for folder in arguments.folders]
        for result in results:
            print("%s: %s" % (result["name"], outcome(result)))
        sys.exit(1 if any(result["failure"] for result in results) else 0)

    results = [read_seed(folder) for folder in arguments.folders]
    print_table(results)
    lines, passed = verdict(results, arguments.committed)
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
