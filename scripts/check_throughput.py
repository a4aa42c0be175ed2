#!/usr/bin/env python3
"""Throughput figures of the bench's workload and lone runs against the specification's limits."""

import argparse
import os
import re
import sys

# The specification's limits, in core_clk cycles
LIMITS = {
    "iteration_cycles": 400,
    "report_cycles": 80000,
    "lone_iteration_cycles": 400,
}

# Figures that each run must print
RUN_FIGURES = {
    "workload": ["iteration_cycles", "report_cycles"],
    "lone": ["lone_iteration_cycles"],
}

HEADER = re.compile(r"test (\w+), seed \d+, core_clk [\d.]+ ns")
FIGURE = re.compile(r"FIGURE (\w+) (\d+)")
VERDICT = re.compile(r"BENCH (PASS|FAIL)\b")


def read_log(path):
    """Run name, lane count, figures and verdict of one log, and its faults."""
    faults = []
    name = None
    figures = {}
    verdict = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            header = HEADER.fullmatch(line)
            if header:
                name = header.group(1)
            elif line.startswith("FIGURE"):
                figure = FIGURE.fullmatch(line)
                if not figure:
                    faults.append("unparsed line '%s'" % line)
                elif figure.group(1) in figures:
                    faults.append("%s printed twice" % figure.group(1))
                else:
                    figures[figure.group(1)] = int(figure.group(2))
            elif VERDICT.match(line):
                verdict = line
    if name is None:
        faults.append("no run header")
    if verdict != "BENCH PASS":
        faults.append("the run ends in '%s', not BENCH PASS" % (verdict or "no verdict"))
    return name, figures, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, required=True, help="lane count that the bench's configuration sets")
    parser.add_argument("--status", type=int, default=0, help="exit status of the build and the runs")
    parser.add_argument("logs", nargs="+", help="logs of the workload and lone runs")
    args = parser.parse_args()

    failures = []
    if args.status != 0:
        failures.append("the simulator build or a run ended with status %d" % args.status)

    figures = {}
    seen = set()
    for path in args.logs:
        if not os.path.isfile(path):
            failures.append("%s is missing" % path)
            continue
        name, run_figures, faults = read_log(path)
        failures.extend("%s: %s" % (path, fault) for fault in faults)
        if name is None:
            continue
        if name not in RUN_FIGURES:
            failures.append("%s: run %s prints no throughput figure" % (path, name))
            continue
        seen.add(name)
        for figure in RUN_FIGURES[name]:
            if figure not in run_figures:
                failures.append("%s: no FIGURE %s" % (path, figure))
            else:
                figures[figure] = run_figures[figure]

    for name in RUN_FIGURES:
        if name not in seen:
            failures.append("no log of the %s run" % name)

    for figure, limit in LIMITS.items():
        if figure not in figures:
            continue
        value = figures[figure]
        print("%-22s %6d cycles, limit %d" % (figure, value, limit))
        if value > limit:
            failures.append("%s %d > %d" % (figure, value, limit))

    summary = " ".join("%s=%s" % (figure, figures.get(figure, "missing")) for figure in LIMITS)
    for failure in failures:
        print("FAIL " + failure)
    verdict = "FAIL" if failures else "PASS"
    print("THROUGHPUT %s lanes=%d %s" % (verdict, args.lanes, summary))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
