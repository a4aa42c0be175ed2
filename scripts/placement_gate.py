#!/usr/bin/env python3
"""Go or no go at placement, from scripts/placement_gate.tcl's log and paths.

The grade goes on to the clock tree when the worst slack at the slow corner
is within 5% of the core period and the utilization is within the layout
check's bound. Each worst path is given with its threshold mix: the cells
and the cell delay in SLVT and in LVT.
"""

import argparse
import re
import sys

from worst_paths import threshold_of

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
MAX_UTILIZATION = 52.5


def read_paths(path):
    paths = []
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "cells": [], "end": None, "slack": None}
                paths.append(current)
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif "slack (" in line:
                current["slack"] = float(line.split()[0])
            elif current["slack"] is None and "data arrival time" not in line:
                match = ROW.match(line)
                if match and "/" in match[4]:
                    current["cells"].append((match[4], match[5], float(match[2])))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="scripts/placement_gate.tcl's output")
    parser.add_argument("paths", help="its full path report")
    parser.add_argument("--period", type=float, required=True, help="core period in ps")
    parser.add_argument("--paths-shown", type=int, default=10)
    args = parser.parse_args()

    text = open(args.log).read()
    faults = []
    slack = re.search(r"^worst slack max (-?[\d.]+)", text, re.M)
    area = re.search(r"^Design area ([\d.]+) um\^2 ([\d.]+)% utilization", text, re.M)
    cells = re.search(r"^GATE cells (\d+)", text, re.M)
    slvt = re.search(r"^GATE slvt_cells (\d+)", text, re.M)
    for name, found in (("worst slack", slack), ("design area", area), ("cell count", cells), ("SLVT count", slvt)):
        if not found:
            faults.append(f"no {name} in {args.log}")
    paths = read_paths(args.paths)
    if not paths:
        faults.append(f"no path in {args.paths}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("GATE FAIL")
        return 1

    bound = -0.05 * args.period
    worst = float(slack[1])
    utilization = float(area[2])
    print(f"core_clk {args.period:.0f} ps at the slow corner, placement parasitics, ideal clocks")
    print(f"worst slack {worst:+.2f} ps (bound {bound:+.2f} ps); utilization {utilization:.1f}% "
          f"(bound {MAX_UTILIZATION}%), design area {float(area[1]):.0f} um2")
    print(f"cells {int(cells[1])}, SLVT {int(slvt[1])} ({100.0 * int(slvt[1]) / int(cells[1]):.1f}%)")
    print()
    print(f"{'slack':>8} {'cells':>5} {'SLVT':>5} {'LVT':>5} {'SLVT ps':>8} {'LVT ps':>7}  endpoint")
    for path in sorted(paths, key=lambda p: p["slack"])[:args.paths_shown]:
        counts = {"SLVT": 0, "LVT": 0}
        delays = {"SLVT": 0.0, "LVT": 0.0}
        for _, master, delay in path["cells"]:
            vt = threshold_of(master)
            counts[vt] = counts.get(vt, 0) + 1
            delays[vt] = delays.get(vt, 0.0) + delay
        print(f"{path['slack']:+8.2f} {len(path['cells']):5d} {counts['SLVT']:5d} {counts['LVT']:5d} "
              f"{delays['SLVT']:8.1f} {delays['LVT']:7.1f}  {path['end']}")
    passed = worst >= bound and utilization <= MAX_UTILIZATION
    print(f"GATE {'PASS' if passed else 'FAIL'}: placed timing {'within' if worst >= bound else 'outside'} 5% of the period, "
          f"utilization {'within' if utilization <= MAX_UTILIZATION else 'above'} {MAX_UTILIZATION}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
