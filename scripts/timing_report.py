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


def read_seed(folder):
    result = {"folder": folder.name, "problems": []}
    log_path, report_path = folder / "nextpnr.log", folder / "report.json"
    if not log_path.is_file() or not report_path.is_file():
        result["problems"].append("no nextpnr log or report")
        return result
    log = log_path.read_text()
    if "Program finished normally" not in log:
        result["problems"].append("nextpnr did not finish")
    options = folder / "extra_options"
    if not options.is_file():
        result["problems"].append("no record of the nextpnr options")
    elif options.read_text().strip():
        result["problems"].append("run used extra options: " + options.read_text().strip())
    report = json.loads(report_path.read_text())
    result["clocks"] = {}
    for name, figures in sorted(report["fmax"].items()):
        label = CLOCK_ALIASES.get(name, name)
        result["clocks"][label] = (figures["achieved"], figures["constraint"])
        if figures["achieved"] < figures["constraint"]:
            result["problems"].append("%s %.2f MHz below %.2f MHz" % (label, figures["achieved"], figures["constraint"]))
    count = HOLD_COUNT.search(log)
    holds = int(count.group(1)) if count else len(HOLD_FAIL.findall(log))
    result["hold_violations"] = holds
    if holds:
        result["problems"].append("%d hold violations" % holds)
    use = report["utilization"]
    result["use"] = {name: use[name]["used"] for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")}
    seconds = folder / "seconds"
    result["seconds"] = int(seconds.read_text()) if seconds.is_file() else None
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", default="seed1", help="folder name of the committed seed")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    results = [read_seed(Path(folder)) for folder in arguments.folders]
    clocks = sorted({name for result in results for name in result.get("clocks", {})})
    print("%-8s %s %6s %8s" % ("run", " ".join("%17s" % name for name in clocks), "hold", "seconds"))
    for result in results:
        cells = []
        for name in clocks:
            achieved, constraint = result.get("clocks", {}).get(name, (0.0, 0.0))
            cells.append("%17s" % ("%.1f/%.0f" % (achieved, constraint)))
        print("%-8s %s %6s %8s" % (result["folder"], " ".join(cells), result.get("hold_violations", "?"),
                                   result.get("seconds")))
        for problem in result["problems"]:
            print("    " + problem)

    committed = [result for result in results if result["folder"] == arguments.committed]
    others = [result for result in results if result["folder"] != arguments.committed]
    if not committed:
        sys.exit("timing_report: committed seed %s not among the runs" % arguments.committed)
    passed_committed = not committed[0]["problems"]
    passed_other = any(not result["problems"] for result in others)
    print("committed seed %s: %s; other seeds passing: %d of %d" % (
        arguments.committed, "met" if passed_committed else "NOT met",
        sum(1 for result in others if not result["problems"]), len(others)))
    sys.exit(0 if passed_committed and passed_other else 1)


if __name__ == "__main__":
    main()
