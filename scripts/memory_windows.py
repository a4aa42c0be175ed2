#!/usr/bin/env python3
"""Windows of the memory clock offsets, derived from the memory path reports."""

import argparse
import math
import re
import sys

CORNERS = ("SS", "TT", "FF")
HOLD_GUARD = 5.0      # a tenth of the memories' 50 ps hold, typical view only
SETUP_GUARD = 5.0     # a tenth of their 50 ps setup
HOLD_KEEP = 6.0       # hold the block keeps for a flat top
SETUP_KEEP = 20.0     # setup target at SS
ROW = re.compile(r"^(u_\S+)\s+(clk|wclk|rclk)\s+" + r"\s+".join([r"(-?[\d.]+)"] * 6) + r"\s*$")


def read_report(path):
    rows = {}
    with open(path) as stream:
        for line in stream:
            match = ROW.match(line)
            if match:
                name = match[1].split(".")[0]
                offset, w_setup, w_hold, w_bare, r_setup, r_hold = map(float, match.groups()[2:])
                rows[name] = dict(offset=offset, w_setup=w_setup, w_bare=w_bare, r_hold=r_hold)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs=3, help="memory path reports at SS, TT and FF")
    args = parser.parse_args()

    tables = {corner: read_report(path) for corner, path in zip(CORNERS, args.reports)}
    names = sorted(tables["FF"])
    if len(names) != 10 or any(sorted(tables[corner]) != names for corner in CORNERS):
        print("WINDOWS FAIL: each report must hold the same ten memories")
        return 1

    # Floor: the offset at which the tightest write input, without hold
    # cells, keeps the hold the block keeps plus the guard band. Ceiling:
    # read data keeps that hold at the registers; the SDC's memory derate
    # stands for the typical view there. Write setup bounds far higher.
    windows = {}
    for corner in CORNERS:
        for name in names:
            row = tables[corner][name]
            floor = row["offset"] - row["w_bare"] + HOLD_KEEP + HOLD_GUARD
            ceiling = row["offset"] + row["r_hold"] - HOLD_KEEP
            setup = row["offset"] + row["w_setup"] - SETUP_KEEP - SETUP_GUARD
            windows[corner, name] = (math.ceil(floor), math.floor(min(ceiling, setup)), row["offset"], setup)

    print(f"{'memory':12s} " + " ".join(f"{c + ' window':>14s} {c + ' offset':>9s}" for c in CORNERS))
    for name in names:
        cells = []
        for corner in CORNERS:
            floor, ceiling, offset, _ = windows[corner, name]
            cells.append(f"{floor:6d} to {ceiling:4d} {offset:9.1f}")
        print(f"{name:12s} " + " ".join(cells))
    lowest_setup = {corner: min(windows[corner, name][3] for name in names) for corner in CORNERS}
    print("write-setup bound, lowest: " + ", ".join(f"{c} {v:.0f} ps" for c, v in lowest_setup.items()))
    print()
    print("set memory_windows {")
    for name in names:
        print(f"  {name} {{" + " ".join(f"{c} {{{windows[c, name][0]} {windows[c, name][1]}}}" for c in CORNERS) + "}")
    print("}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
