#!/usr/bin/env python3
"""Cells that the layout added to the synthesized netlist, by kind."""

import argparse
import collections
import re
import sys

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
MACROS = ("fakeram", "fakeregfile")


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def read_def(path):
    components = {}
    nets = []
    section = None
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components" and line.lstrip().startswith("- "):
                fields = line.split()
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                # only the connection list matters, which ends at the first '+'
                if line.lstrip().startswith("- "):
                    text = [line]
                elif text:
                    text.append(line)
                if text and (";" in line or "+" in line):
                    joined = " ".join(text).split("+")[0]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined)
                    nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins])
                    text = []
    return components, nets


def kind_of(name, master):
    for label, pattern in KINDS:
        if pattern.match(name):
            return label
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("TAPCELL"):
        return "taps"
    return "other new cells"


def sink_kind(components, load, pin):
    master = components.get(load, "PIN")
    if master == "PIN":
        return "output ports"
    if master.startswith(MACROS):
        return "memory inputs"
    if master.startswith("SDF") and pin == "SI":
        return "scan inputs (SI)"
    if master.startswith(("SDF", "DFF", "ICG")):
        return f"register {pin} pins"
    return "logic"


def hold_chains(components, nets):
    # each chain of hold buffers, counted by the kind of pin it ends on;
    # the logic after a chain is followed, six cells deep, to the pins it reaches
    drives = {}
    for pins in nets:
        for inst, pin in pins:
            if pin == "Y":
                drives[inst] = [(i, p) for i, p in pins if (i, p) != (inst, pin)]
    driven_by_hold = {i for name, loads in drives.items() if name.startswith("hold")
                      for i, p in loads if i.startswith("hold")}

    per_kind = collections.Counter()
    for head in drives:
        if not head.startswith("hold") or head in driven_by_hold:
            continue
        cells = 0
        ends = set()
        stack = [(head, 0)]
        while stack:
            inst, depth = stack.pop()
            if inst.startswith("hold"):
                cells += 1
            for load, pin in drives.get(inst, []):
                if load.startswith("hold") or (load in drives and depth < 6):
                    stack.append((load, depth + 1))
                else:
                    ends.add(sink_kind(components, load, pin))
        per_kind[" + ".join(sorted(ends)) or "no load"] += cells
    return per_kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synth", help="synthesized netlist")
    parser.add_argument("final_def", help="routed DEF")
    args = parser.parse_args()

    synth = read_netlist(args.synth)
    components, nets = read_def(args.final_def)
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
    print("hold buffers by the pins their chains end on")
    for label, count in hold_chains(components, nets).most_common():
        print(f"  {label:40s} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
