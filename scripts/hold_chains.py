#!/usr/bin/env python3
"""Hold cells of a layout, counted once each by the kind of pin their chain ends on."""

import argparse
import collections
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
REPEATER = re.compile(r"^(BUF|INV)x")
MACROS = ("fakeram", "fakeregfile")
KINDS = ("memory input", "register data", "scan input", "other")


class DefError(Exception):
    pass


def read_def(path):
    components = {}
    nets = {}
    section = None
    declared = {}
    text = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise DefError(f"line {number}: component without a master")
                components[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    text = [line]
                elif text:
                    text.append(line)
                if text and (";" in line or "+" in line):
                    joined = " ".join(text).split("+")[0].split(";")[0]
                    name = joined.split()[1].replace("\\", "")
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined)
                    nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
                    text = []
    for part, found in (("COMPONENTS", components), ("NETS", nets)):
        if part not in declared:
            raise DefError(f"no {part} section")
        if declared[part] != len(found):
            raise DefError(f"{part} declares {declared[part]} entries, {len(found)} were read")
    return components, nets


def end_kind(components, inst, pin):
    if inst == "PIN":
        return "other"
    master = components[inst]
    if master.startswith(MACROS):
        return "memory input"
    if pin == "SI":
        return "scan input"
    if master.startswith(("SDF", "DFF")) and pin == "D":
        return "register data"
    return "other"


def count_chains(components, nets):
    holds = {name for name, master in components.items() if HOLD_NAME.match(name)}
    for name in sorted(holds):
        if not HOLD_MASTER.match(components[name]):
            raise DefError(f"{name} is a {components[name]}, not a buffer or hold cell")

    # Plain buffers and inverters of timing repair are followed to the pins
    # they drive, so that a chain ends where its delay is needed
    followed = holds | {name for name, master in components.items() if REPEATER.match(master)}
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in followed:
                net_of[(inst, pin)] = net
    loads = {}
    for name in followed:
        if (name, "Y") not in net_of:
            if name in holds:
                raise DefError(f"{name}/Y is on no net")
            continue
        if name in holds and (name, "A") not in net_of:
            raise DefError(f"{name}/A is on no net")
        loads[name] = [(inst, pin) for inst, pin in nets[net_of[(name, "Y")]] if (inst, pin) != (name, "Y")]
        if name in holds and not loads[name]:
            raise DefError(f"{name} drives nothing")

    # A chain starts at a hold cell that no hold cell drives, directly or
    # through repeaters
    driven = set()
    for name in holds:
        stack = [name]
        while stack:
            for inst, pin in loads.get(stack.pop(), []):
                if inst in holds:
                    driven.add(inst)
                elif inst in loads:
                    stack.append(inst)
    chains = []
    seen = set()
    for head in sorted(holds - driven):
        cells = []
        ends = collections.Counter()
        stack = [head]
        while stack:
            cell = stack.pop()
            if cell in seen:
                raise DefError(f"{cell} is reached twice")
            seen.add(cell)
            if cell in holds:
                cells.append(cell)
            for inst, pin in loads[cell]:
                if inst in loads:
                    stack.append(inst)
                else:
                    ends[end_kind(components, inst, pin)] += 1
        if not ends:
            raise DefError(f"the chain from {head} ends on no pin")
        chains.append((head, cells, ends))
    if not holds <= seen:
        raise DefError(f"{len(holds - seen)} hold cells lie on loops and start no chain")
    return holds, chains


def by_kind(chains):
    """Cells and chains of each end kind, and the chains with mixed ends."""
    # A chain with ends of several kinds goes to the first kind of KINDS
    cells = collections.Counter()
    count = collections.Counter()
    mixed = 0
    for head, members, ends in chains:
        kind = next(kind for kind in KINDS if ends[kind])
        cells[kind] += len(members)
        count[kind] += 1
        mixed += len([kind for kind in KINDS if ends[kind]]) > 1
    return cells, count, mixed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of a placed or routed stage")
    parser.add_argument("--list", type=int, default=0, help="print this many of the longest chains")
    args = parser.parse_args()

    try:
        components, nets = read_def(args.layout)
        holds, chains = count_chains(components, nets)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"HOLD COUNT FAIL: {error}")
        return 1

    cells, count, mixed = by_kind(chains)
    masters = collections.Counter(components[name] for name in holds)
    print(f"{'end kind':14s} {'chains':>7s} {'cells':>7s}")
    for kind in KINDS:
        print(f"{kind:14s} {count[kind]:7d} {cells[kind]:7d}")
    print(f"{'all':14s} {len(chains):7d} {sum(cells.values()):7d}")
    print(f"chains with ends of more than one kind: {mixed}")
    print("cells: " + ", ".join(f"{master} {number}" for master, number in masters.most_common()))
    for head, members, ends in sorted(chains, key=lambda chain: -len(chain[1]))[:args.list]:
        print(f"  {head}: {len(members)} cells, ends " + ", ".join(f"{k} {n}" for k, n in ends.items()))
    if sum(cells.values()) != len(holds):
        print(f"HOLD COUNT FAIL: chains hold {sum(cells.values())} cells of {len(holds)}")
        return 1
    print(f"HOLD COUNT {len(holds)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
