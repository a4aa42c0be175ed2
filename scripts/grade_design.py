#!/usr/bin/env python3
"""Design file of a speed grade: the release's design file with the core
clock's period and target from the grade's period file, and the grade's
file listed before the functional SDC."""

import argparse
import json
import re
import sys

PERIOD = re.compile(r"^\s*set\s+core_period\s+(\d+(?:\.\d+)?)\s*$")


def grade_period_ps(path):
    """The one 'set core_period N' line of a grade's file, in ps."""
    found = []
    with open(path) as stream:
        for line in stream:
            match = PERIOD.match(line)
            if match:
                found.append(float(match[1]))
    if len(found) != 1:
        raise SystemExit(f"{path}: expected one 'set core_period' line, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the release's design file")
    parser.add_argument("grade_sdc", help="the grade's period file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    period_ns = round(grade_period_ps(args.grade_sdc) / 1000.0, 6)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit(f"{args.design}: expected one core_clk clock, found {len(clocks)}")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    sdc = design["flow"]["sdc"]
    sdc = [args.grade_sdc] + [path for path in sdc if "_grade_" not in path]
    design["flow"]["sdc"] = sdc
    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"{args.output}: core_clk {period_ns} ns from {args.grade_sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
