#!/usr/bin/env python3
import json
import subprocess
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
REPORT = REPO / "scripts" / "timing_report.py"
CASES = REPO / "tests" / "cases" / "timing_rule.json"


def write_seed(folder, targets, met, change):
    if change.get("drop") == "folder":
        return
    folder.mkdir(parents=True)
    achieved = {name: change.get(name, value) for name, value in met.items() if name != change.get("remove")}
    missed = any(value < targets[name] for name, value in achieved.items())

    # Log lines as nextpnr 0.11 prints them after routing.
    lines = ["Info: Routing complete."] if not change.get("unrouted") else ["Info: Routing..."]
    if not change.get("unrouted"):
        for name, value in achieved.items():
            verdict = "PASS" if value >= targets[name] else "FAIL"
            lines.append("%s: Max frequency for clock %26s: %.2f MHz (%s at %.2f MHz)" % (
                "Info" if verdict == "PASS" else "ERROR", "'%s'" % name, value, verdict, targets[name]))
    if change.get("hold"):
        lines.append("Warning: %d Hold/min time violations (worst -0.12 ns)" % change["hold"])
    if change.get("error"):
        lines.append(change["error"])
    lines.append("Info: Program finished normally.")
    (folder / "nextpnr.log").write_text("\n".join(lines) + "\n")

    report = {"fmax": {name: {"achieved": value, "constraint": targets[name]} for name, value in achieved.items()}}
    if change.get("drop") != "report.json":
        text = json.dumps(report)
        if change.get("corrupt") == "report.json":
            text = text[:len(text) // 2]
        (folder / "report.json").write_text(text)
    status = change.get("status", 1 if missed else 0)
    (folder / "status").write_text("%d\n" % status)
    (folder / "extra_options").write_text(change.get("options", "") + "\n")
    (folder / "seconds").write_text("1200\n")


def run_case(case, targets, met, scratch):
    folders = []
    for name, change in case["seeds"].items():
        folder = scratch / name
        write_seed(folder, targets, met, change)
        folders.append(str(folder))
    command = [sys.executable, str(REPORT)] + (["--seed"] if case.get("mode") == "seed" else []) + folders
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    problems = []
    if run.returncode != case["exit"]:
        problems.append("exit %d, expected %d" % (run.returncode, case["exit"]))
    for line in case["lines"]:
        if line not in run.stdout:
            problems.append("no line containing: " + line)
    return problems, run.stdout


def main():
    cases = json.loads(CASES.read_text())
    if not cases["cases"]:
        sys.exit("test_timing_rule: no cases in " + str(CASES))
    failed = 0
    for case in cases["cases"]:
        with tempfile.TemporaryDirectory() as scratch:
            problems, output = run_case(case, cases["targets"], cases["met"], Path(scratch))
        if problems:
            failed += 1
            print("FAIL %s: %s" % (case["name"], "; ".join(problems)))
            print("    " + output.rstrip().replace("\n", "\n    "))
        else:
            print("ok   %s" % case["name"])
    print("%d cases, %d failed" % (len(cases["cases"]), failed))
    print("PASS" if not failed else "FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
