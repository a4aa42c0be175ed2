#!/usr/bin/env python3
"""Cells that the layout added to the synthesized netlist, by kind."""

import argparse
import collections
import re
import sys

from hold_chains import DefError, by_kind, count_chains, read_def

# Instance name prefixes of the layout's own cells
KINDS = [
    ("clock buffers", re.compile(r"^(clkbuf|clkload|clone|cts)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("timing repair", re.compile(r"^(rebuffer|split|remap|gate_clone|place)\d")),
    ("electrical repair", re.compile(r"^(wire|max_length|max_cap|load_slew|fanout)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("tie cells", re.compile(r"^(tie|TIE)")),
    ("taps", re.compile(r"^(TAP|PHY_)")),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|FILLCELL)")


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def kind_of(name, master):
    for label, pattern in KINDS:
        if pattern.match(name):
            return label
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("TAPCELL"):
        return "taps"
    return "other new cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synth", help="synthesized netlist")
    parser.add_argument("final_def", help="routed DEF")
    args = parser.parse_args()

    synth = read_netlist(args.synth)
    try:
        components, nets = read_def(args.final_def)
        chains = count_chains(components, nets)[1]
    except DefError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    if not synth or not components:
        print("FAIL: no cells read", file=sys.stderr)
        return 1

    kept = resized = 0
    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for name, master in components.items():
        if PHYSICAL.match(name) or master.startswith(("DECAP", "FILLER")):
            continue
        if name in synth:
            kept += 1
            if synth[name] != master:
                resized += 1
            continue
        label = kind_of(name, master)
        counts[label] += 1
        masters[label][master] += 1
    removed = sum(1 for name in synth if name not in components)
    placed = kept + sum(counts.values())

    print(f"synthesized cells       {len(synth):7d}")
    print(f"removed by the layout   {removed:7d}")
    print(f"kept                    {kept:7d}  ({resized} resized or swapped in threshold)")
    for label, count in counts.most_common():
        top = ", ".join(f"{m} {n}" for m, n in masters[label].most_common(3))
        print(f"{label:23s} {count:7d}  ({top})")
    print(f"placed cells            {placed:7d}  (added {placed - len(synth):+d}, fill and decap left out)")
    print()
    print("hold cells by the kind of pin their chains end on (scripts/hold_chains.py)")
    for label, number in by_kind(chains)[0].most_common():
        print(f"  {label:40s} {number:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
