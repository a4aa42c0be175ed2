#!/usr/bin/env python3
"""Cell counts of ASAP7 gate netlists by threshold flavour, and the SLVT share check."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def count(netlist):
    """{flavour: cells} and the number of flops, for the first module of the netlist."""
    text = Path(netlist).read_text()
    flavours, flops = {}, 0
    for cell, _ in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell)
        flavour = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}[match[1]] if match else "macro"
        flavours[flavour] = flavours.get(flavour, 0) + 1
        flops += bool(re.match(r"(DFF|SDF|ASYNC_DFF)", cell))
    return flavours, flops


def area(netlist):
    """Standard-cell area from the synthesis report beside the netlist, if there is one.
    The report's total includes the macros, so their rows are taken off."""
    report = Path(netlist).with_name("cells.rpt")
    if not report.exists():
        return None
    text = report.read_text()
    found = re.search(r"^\s*\d+\s+([\d.]+)\s+cells", text, re.M)
    if not found:
        return None
    macros = sum(float(size) for size, cell in re.findall(r"^\s*\d+\s+([\d.]+)\s+(\S+)\s*$", text, re.M)
                 if cell != "cells" and "_ASAP7_" not in cell)
    return float(found[1]) - macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of the standard cells, in percent")
    parser.add_argument("--table", action="store_true", help="one reStructuredText row for each netlist")
    args = parser.parse_args()

    rows, failed = [], False
    for netlist in args.netlists:
        flavours, flops = count(netlist)
        cells = sum(number for flavour, number in flavours.items() if flavour != "macro")
        slvt = 100.0 * flavours.get("SLVT", 0) / cells if cells else 0.0
        rows.append((netlist, cells, flops, flavours.get("macro", 0), slvt, area(netlist)))
        if args.max_slvt is not None and slvt > args.max_slvt:
            print(f"{netlist}: SLVT is {slvt:.1f}% of {cells} cells, above {args.max_slvt:g}%", file=sys.stderr)
            failed = True

    if args.table:
        print(f"{'netlist':40} {'cells':>7} {'flops':>6} {'macros':>6} {'SLVT %':>7} {'area um2':>9}")
    for netlist, cells, flops, macros, slvt, size in rows:
        size = f"{size:9.1f}" if size is not None else f"{'':9}"
        print(f"{netlist:40} {cells:7d} {flops:6d} {macros:6d} {slvt:7.1f} {size}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
