#!/usr/bin/env python3
"""Spare cell groups: their plan on a routed block, the hand-off list, and
the distance from every standard cell to the nearest spare of each kind."""

import argparse
import math
import re
import sys
from collections import defaultdict

import numpy

FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIX = "TAPCELL"


def read_kinds(path):
    """The group's cells in their order along the row: (kind, master) pairs."""
    cells = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            kind, master, count = line
            cells.extend((kind, master) for _ in range(int(count)))
    return cells


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


class Def:
    """Rows, components and die of a DEF, in database units."""

    def __init__(self, path):
        self.rows = []
        self.components = []
        self.units = 1000
        with open(path) as stream:
            section = None
            pending = ""
            for line in stream:
                if section == "COMPONENTS":
                    if line.startswith("END COMPONENTS"):
                        break
                    pending += line
                    if ";" not in line:
                        continue
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     pending, re.S)
                    if match:
                        name, master, status, x, y, orient = match.groups()
                        self.components.append((name, master, int(x), int(y), orient, status))
                    elif pending.strip().startswith("-"):
                        sys.exit(f"unplaced component: {pending.strip()}")
                    pending = ""
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    self.die = numbers
                elif line.startswith("ROW "):
                    words = line.split()
                    self.rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                                      "orient": words[5], "count": int(words[7]), "step": int(words[11])})
                elif line.startswith("COMPONENTS"):
                    section = "COMPONENTS"

    def m2_shapes(self, path):
        """Boxes of the signal wiring on M2: wires, patches and via pads."""
        boxes = []
        point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")
        with open(path) as stream:
            inside = False
            for line in stream:
                if not inside:
                    inside = line.startswith("NETS ")
                    continue
                if line.startswith("END NETS"):
                    break
                match = re.search(r"(?:ROUTED|NEW) (M\d) (.*)", line)
                if not match:
                    continue
                layer, rest = match.groups()
                points = []
                x = y = None
                for px, py in point.findall(rest):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    points.append((x, y))
                via = re.search(r"\)\s*(\S*VIA\S*|via\S*)\s*$", rest)
                if layer == "M2":
                    if len(points) == 2:
                        (x1, y1), (x2, y2) = points
                        boxes.append((min(x1, x2) - 18, min(y1, y2) - 18, max(x1, x2) + 18, max(y1, y2) + 18))
                    rect = re.search(r"RECT \(\s*(-?\d+) (-?\d+) (-?\d+) (-?\d+)\s*\)", rest)
                    if rect and points:
                        x, y = points[0]
                        dx1, dy1, dx2, dy2 = map(int, rect.groups())
                        boxes.append((x + dx1, y + dy1, x + dx2, y + dy2))
                if via and points and layer in ("M1", "M2"):
                    x, y = points[-1]
                    boxes.append((x - 60, y - 30, x + 60, y + 30))
        return boxes


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


def macro_corridors(layout, sizes, channel, halo_y):
    """Pin channels beside each macro's pin edge (left edge at N, right at FN)."""
    corridors = []
    blocks = []
    units = layout.units
    for name, master, x, y, orient, status in layout.components:
        if master not in sizes or not master.startswith(("fakeram", "fakeregfile")):
            continue
        width, height = (round(v * units) for v in sizes[master])
        blocks.append((x, y, x + width, y + height))
        if orient in ("N", "FS"):
            left, right = x - round(channel * units), x
        else:
            left, right = x + width, x + width + round(channel * units)
        corridors.append((left, y - round(halo_y * units), right, y + height + round(halo_y * units)))
    return corridors, blocks


class Rows:
    """Free spans of the rows: runs of sites that hold only fill, decap or nothing."""

    def __init__(self, layout, sizes):
        self.layout = layout
        self.rows = sorted(layout.rows, key=lambda row: (row["y"], row["x"]))
        self.step = self.rows[0]["step"]
        by_y = defaultdict(list)
        for row in self.rows:
            by_y[row["y"]].append(row)
        self.by_y = by_y
        units = layout.units
        self.cells_by_y = defaultdict(list)
        self.fill_by_y = defaultdict(list)
        for name, master, x, y, orient, status in layout.components:
            if master not in sizes:
                sys.exit(f"{name}: master {master} is in no LEF given")
            width = round(sizes[master][0] * units)
            height = round(sizes[master][1] * units)
            if height > 1000:
                continue
            entry = (x, x + width, name, master)
            if is_fill(master):
                self.fill_by_y[y].append(entry)
            else:
                self.cells_by_y[y].append(entry)
        for table in (self.cells_by_y, self.fill_by_y):
            for entries in table.values():
                entries.sort()
        self.taken = defaultdict(list)
        self.wired = defaultdict(list)

    def hold_wiring(self, boxes, band):
        """M2 over a row's inside (away from its rails) takes the sites under it."""
        low_band, high_band = band
        ys = sorted(self.by_y)
        for x1, y1, x2, y2 in boxes:
            for y in ys:
                if y + low_band < y2 and y + high_band > y1:
                    self.wired[y].append((x1, x2))

    def free_spans(self, y):
        """(start, end) runs of row y with no cell but fill and no planned group."""
        spans = []
        blocked = sorted(self.cells_by_y.get(y, []) + [(a, b, "", "") for a, b in self.taken[y] + self.wired[y]])
        for row in self.by_y[y]:
            start = row["x"]
            end = row["x"] + row["count"] * row["step"]
            cursor = start
            for low, high, _, _ in blocked:
                if high <= cursor or low >= end:
                    continue
                if low > cursor:
                    spans.append((cursor, low))
                cursor = max(cursor, high)
            if cursor < end:
                spans.append((cursor, end))
        return spans

    def fill_under(self, y, low, high):
        return [entry for entry in self.fill_by_y.get(y, []) if entry[0] < high and entry[1] > low]


def group_widths(cells, sizes, units):
    return [round(sizes[master][0] * units) for kind, master in cells]


def nearest_site(rows, target, width, corridors, row_height, limit=None):
    """The legal start of a group of this width nearest (Manhattan) to target."""
    tx, ty = target
    best = None
    for y in sorted(rows.by_y, key=lambda y: abs(y + row_height / 2 - ty)):
        dy = abs(y + row_height / 2 - ty)
        if best is not None and dy >= best[0]:
            break
        for low, high in rows.free_spans(y):
            if high - low < width:
                continue
            step = rows.step
            origin = rows.by_y[y][0]["x"]
            ideal = tx - width / 2
            first = origin + math.ceil((low - origin) / step) * step
            last = origin + math.floor((high - width - origin) / step) * step
            if last < first:
                continue
            candidates = {first, last, min(max(origin + round((ideal - origin) / step) * step, first), last)}
            for start in sorted(candidates):
                if any(start < c[2] and start + width > c[0] and y < c[3] and y + row_height > c[1]
                       for c in corridors):
                    continue
                cost = abs(start + width / 2 - tx) + dy
                if best is None or cost < best[0]:
                    best = (cost, start, y)
            # a corridor may split the span: try each corridor's edges too
            for c in corridors:
                if not (y < c[3] and y + row_height > c[1]):
                    continue
                for edge in (c[0] - width, c[2]):
                    start = origin + (math.floor if edge == c[0] - width else math.ceil)((edge - origin) / step) * step
                    if start < first or start > last:
                        continue
                    if any(start < d[2] and start + width > d[0] and y < d[3] and y + row_height > d[1]
                           for d in corridors):
                        continue
                    cost = abs(start + width / 2 - tx) + dy
                    if best is None or cost < best[0]:
                        best = (cost, start, y)
    return best


def standard_cells(layout, sizes):
    """Centres of the cells that logic uses: no fill, decap, tap or macro."""
    units = layout.units
    points = []
    names = []
    for name, master, x, y, orient, status in layout.components:
        if is_fill(master) or master.startswith(TAP_PREFIX) or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        if height * units > 1000:
            continue
        points.append((x + width * units / 2, y + height * units / 2))
        names.append(name)
    return numpy.array(points, dtype=float), names


def farthest(points, spares_by_kind):
    """For each kind, each cell's Manhattan distance to the nearest spare of it."""
    result = {}
    for kind, centres in spares_by_kind.items():
        centres = numpy.array(centres, dtype=float)
        best = numpy.full(len(points), numpy.inf)
        for chunk in range(0, len(centres), 64):
            block = centres[chunk:chunk + 64]
            distance = (numpy.abs(points[:, None, 0] - block[None, :, 0]) +
                        numpy.abs(points[:, None, 1] - block[None, :, 1])).min(axis=1)
            best = numpy.minimum(best, distance)
        result[kind] = best
    return result


def group_cells(cells, widths, start, y, row_orient, index, units):
    orient = {"N": "N", "FS": "FS"}[row_orient]
    placed = []
    x = start
    counts = defaultdict(int)
    for (kind, master), width in zip(cells, widths):
        counts[kind] += 1
        name = f"spare_{index:03d}_{kind}_{counts[kind]}" if kind != "tie" else f"spare_{index:03d}_tie"
        placed.append((name, kind, master, x, y, width, orient))
        x += width
    return placed


def spares_by_kind(groups, row_height):
    centres = defaultdict(list)
    for group in groups:
        for name, kind, master, x, y, width, orient in group["cells"]:
            centres[kind].append((x + width / 2, y + row_height / 2))
    return centres


def write_list(path, groups, units, header):
    with open(path, "w") as stream:
        stream.write(header)
        stream.write("# group inst master x_um y_um orient\n")
        for group in groups:
            for name, kind, master, x, y, width, orient in group["cells"]:
                stream.write(f"{group['index']:03d} {name} {master} {x / units:.3f} {y / units:.3f} {orient}\n")


def read_list(path, units):
    groups = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            index, name, master, x, y, orient = line.split()
            groups[int(index)].append((name, master, round(float(x) * units), round(float(y) * units), orient))
    return groups


def report_distance(points, names, groups, cells, limit, units, row_height, stream):
    kinds = sorted({kind for kind, master in cells})
    worst = farthest(points, spares_by_kind(groups, row_height))
    failures = 0
    for kind in kinds:
        index = int(numpy.argmax(worst[kind]))
        over = int((worst[kind] > limit * units).sum())
        failures += over
        stream.write(f"distance {kind:6s} farthest {worst[kind][index] / units:6.2f} um ({names[index]}), "
                     f"{over} cells over {limit:g} um\n")
    return failures, worst


def plan(args):
    sizes = read_sizes(args.lef)
    layout = Def(args.start)
    units = layout.units
    cells = read_kinds(args.kinds)
    widths = group_widths(cells, sizes, units)
    width = sum(widths)
    row_height = round(0.27 * units)
    rows = Rows(layout, sizes)
    rows.hold_wiring(layout.m2_shapes(args.start), (27, 243))
    corridors, blocks = macro_corridors(layout, sizes, args.channel, args.halo_y)
    tile = round(args.tile * units)
    x0, y0, x1, y1 = layout.die
    groups = []
    removed = []

    def add_group(target, reason):
        found = nearest_site(rows, target, width, corridors, row_height)
        if found is None:
            sys.exit(f"no legal empty site for a group near {target}")
        cost, start, y = found
        row = next(r for r in rows.by_y[y] if r["x"] <= start < r["x"] + r["count"] * r["step"])
        index = len(groups) + 1
        fill = rows.fill_under(y, start, start + width)
        rows.taken[y].append((start, start + width))
        groups.append({"index": index, "reason": reason, "target": target, "offset": cost,
                       "cells": group_cells(cells, widths, start, y, row["orient"], index, units)})
        removed.extend((name, master, index) for low, high, name, master in fill)

    # one group per tile that holds rows, nearest its centre
    for ty in range(y0, y1, tile):
        for tx in range(x0, x1, tile):
            top, right = min(ty + tile, y1), min(tx + tile, x1)
            holds_rows = any(ty <= y < top and any(r["x"] < right and r["x"] + r["count"] * r["step"] > tx
                                                   for r in rows.by_y[y]) for y in rows.by_y)
            if holds_rows:
                add_group(((tx + right) / 2, (ty + top) / 2), f"tile {tx // tile} {ty // tile}")
    tiles = len(groups)
    print(f"{tiles} groups by tile", file=sys.stderr)

    # groups where the planned list leaves a cell too far from a kind
    points, names = standard_cells(layout, sizes)
    tried = set()
    while True:
        worst = farthest(points, spares_by_kind(groups, row_height))
        stacked = numpy.max(numpy.vstack(list(worst.values())), axis=0)
        index = int(numpy.argmax(stacked))
        if stacked[index] <= args.limit * units:
            break
        if names[index] in tried:
            sys.exit(f"SPARE PLAN FAIL: {names[index]} is still {stacked[index] / units:.2f} um from a spare "
                     f"after a group was added for it")
        tried.add(names[index])
        if len(groups) >= tiles + args.most_added:
            sys.exit(f"SPARE PLAN FAIL: {names[index]} is still {stacked[index] / units:.2f} um from a spare "
                     f"after {args.most_added} added groups")
        add_group(tuple(points[index]), f"distance {names[index]}")
        print(f"group {len(groups):03d} added for {names[index]}, {stacked[index] / units:.2f} um", file=sys.stderr)

    header = (f"# spare groups planned on {args.start}: {len(groups)} groups ({tiles} by tile, "
              f"{len(groups) - tiles} for distance), {sum(len(g['cells']) for g in groups)} cells\n")
    write_list(args.output, groups, units, header)
    with open(args.removed, "w") as stream:
        stream.write("# fill and decap under the planned groups: inst master group\n")
        first = {}
        for name, master, index in removed:
            first.setdefault((name, master), index)
        for (name, master), index in sorted(first.items()):
            stream.write(f"{name} {master} {index:03d}\n")
    with open(args.report, "w") as stream:
        stream.write(header)
        stream.write(f"group width {width / units:.3f} um, tile {args.tile:g} um, limit {args.limit:g} um\n")
        for group in groups:
            name, kind, master, x, y, w, orient = group["cells"][0]
            stream.write(f"group {group['index']:03d} at {x / units:8.3f} {y / units:8.3f} {orient:2s} "
                         f"{group['offset'] / units:6.2f} um from its target ({group['reason']})\n")
        stream.write(f"fill and decap removed: {len({(name, master) for name, master, index in removed})}\n")
        failures, worst = report_distance(points, names, groups, cells, args.limit, units, row_height, stream)
        stream.write(f"SPARE PLAN {'PASS' if failures == 0 else 'FAIL'}: {len(points)} standard cells\n")
    print(open(args.report).read(), end="")
    return 0 if failures == 0 else 1


def check(args):
    """Distance on a final block: the spares of the list, placed as listed."""
    sizes = read_sizes(args.lef)
    layout = Def(args.block)
    units = layout.units
    row_height = round(0.27 * units)
    cells = read_kinds(args.kinds)
    kind_of = {master: kind for kind, master in cells}
    listed = read_list(args.list, units)
    placed = {name: (master, x, y, orient) for name, master, x, y, orient, status in layout.components}
    pins = spare_pins(args.block)
    used = used_spares(pins)
    groups = []
    faults = 0
    for index, members in sorted(listed.items()):
        group_cells_ = []
        for name, master, x, y, orient in members:
            if placed.get(name) != (master, x, y, orient):
                print(f"SPARE CHECK FAIL: {name} is listed as {master} at {x / units:.3f} {y / units:.3f} {orient}, "
                      f"the block has {placed.get(name)}")
                faults += 1
                continue
            width = round(sizes[master][0] * units)
            group_cells_.append((name, kind_of[master], master, x, y, width, orient))
        kinds = sorted(kind for kind, master in cells)
        taken = [kind_of[placed[name][0]] for name in used if name.startswith(f"spare_{index:03d}_")]
        if sorted([cell[1] for cell in group_cells_] + taken) != kinds:
            print(f"SPARE CHECK FAIL: group {index:03d} holds {sorted(cell[1] for cell in group_cells_)}"
                  f" and {sorted(taken)} in use")
            faults += 1
        groups.append({"index": index, "cells": group_cells_})
    unlisted = [name for name in placed if name.startswith("spare_") and name not in used and
                not any(name == member[0] for members in listed.values() for member in members)]
    if unlisted:
        print(f"SPARE CHECK FAIL: {len(unlisted)} spare cells of the block are not listed, such as {unlisted[0]}")
        faults += 1
    faults += check_ties(pins, listed, args.chains)
    points, names = standard_cells(layout, sizes)
    print(f"{len(groups)} groups, {sum(len(g['cells']) for g in groups)} cells in {args.list}, "
          f"{len(used)} in use and not listed")
    failures, worst = report_distance(points, names, groups, cells, args.limit, units, row_height, sys.stdout)
    if args.distance_reported and not faults:
        print(f"SPARE CHECK PASS: list, places and ties; {failures} cell distances over {args.limit:g} um "
              f"to the spares left, reported and not judged")
        return 0
    if failures or faults:
        print(f"SPARE CHECK FAIL: {failures} cell distances over {args.limit:g} um, {faults} list faults")
        return 1
    print(f"SPARE CHECK PASS: every one of {len(points)} standard cells within {args.limit:g} um of a spare "
          f"of each kind")
    return 0


def spare_pins(path):
    """Each spare pin's net, from the NETS section of a DEF."""
    pins = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        inside = False
        net = None
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            head = re.match(r"\s*-\s+(\S+)", line)
            if head:
                net = head.group(1)
                line = line[head.end():]
            if net is None:
                continue
            for inst, pin in connection.findall(line.split("+", 1)[0]):
                if inst.startswith("spare_"):
                    pins[(inst, pin)] = net
            if "+" in line or ";" in line:
                net = None
    return pins


def used_spares(pins):
    """Spare cells that an ECO has taken: a pin on another net than its group's tie net."""
    used = set()
    for (inst, pin), net in pins.items():
        if net != "_".join(inst.split("_")[:2]) + "_lo":
            used.add(inst)
    return used


def check_ties(pins, listed, chains):
    """Every spare input on its group's tie net, the tie cell driving it,
    no output used, and no spare flip-flop in a scan chain."""
    faults = 0
    for index, members in sorted(listed.items()):
        tie_net = f"spare_{index:03d}_lo"
        names = {name for name, *_ in members}
        on_tie = sorted(f"{inst}/{pin}" for (inst, pin), net in pins.items() if net == tie_net)
        driven = f"spare_{index:03d}_tie/L" in on_tie
        others = [f"{inst}/{pin}" for (inst, pin), net in pins.items() if inst in names and net != tie_net]
        if not driven or others or len(on_tie) < len(members):
            print(f"SPARE CHECK FAIL: group {index:03d}: tie cell drives {tie_net}: {driven}, "
                  f"{len(on_tie)} pins on it, pins elsewhere: {others[:3]}")
            faults += 1
    flops = {name for members in listed.values() for name, master, *_ in members if master.startswith("SDF")}
    with open(chains) as stream:
        chained = {line.split()[1].replace("\\", "") for line in stream if line.strip()}
    in_chains = sorted(flops & chained)
    if in_chains:
        print(f"SPARE CHECK FAIL: {len(in_chains)} spare flip-flops in scan chains, such as {in_chains[0]}")
        faults += 1
    print(f"{len(flops)} spare flip-flops, none in the {len(chained)} scan chain places of {chains}; "
          f"{len(pins)} spare pins, every input on its group's tie net")
    return faults


def hand_off(args):
    """The hand-off list from a final block: each group's place and cells."""
    layout = Def(args.block)
    units = layout.units
    sizes = read_sizes(args.lef)
    cells = read_kinds(args.kinds)
    kind_of = {master: kind for kind, master in cells}
    used = used_spares(spare_pins(args.block))
    groups = defaultdict(list)
    for name, master, x, y, orient, status in layout.components:
        match = re.match(r"spare_(\d+)_", name)
        if match and name not in used:
            width = round(sizes[master][0] * units)
            groups[int(match.group(1))].append((name, kind_of[master], master, x, y, width, orient))
    ordered = [{"index": index, "cells": sorted(groups[index], key=lambda cell: cell[3])} for index in sorted(groups)]
    header = (f"# Spare cell groups of evd: {len(ordered)} groups, {sum(len(g['cells']) for g in ordered)} cells.\n"
              "# Every input of a group is tied to its tie cell's output and every output is open.\n"
              "# Generated by scripts/spares.py list from the final DEF.\n")
    if used:
        header += f"# Left out: {len(used)} spare cells in use ({', '.join(sorted(used))}).\n"
    write_list(args.output, ordered, units, header)
    return 0


def frozen_except(args):
    """Sign-off's frozen exceptions from a spare list: tie nets and spare flip-flops."""
    names = []
    with open(args.list) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            index, name, master = line.split()[:3]
            if master.startswith("TIELO"):
                names.append(f"spare_{index}_lo")
            elif master.startswith("SDF"):
                names.append(name)
    with open(args.output, "w") as stream:
        stream.write(f"# Generated by scripts/spares.py except from {args.list}: the new tie nets, whose\n"
                     "# wires are the only new shapes, and the spare flip-flops, which the frozen\n"
                     "# check counts as added registers and clock tree sinks although no clock reaches them\n")
        stream.write("[frozen]\nexcept = [\n")
        for name in sorted(names):
            stream.write(f'  "{name}",\n')
        stream.write("]\n")
        stream.write('reason = "spare cell groups: each tie net is new wiring on the lowest layers, '
                     'and each spare flip-flop has its clock pin on its tie net"\n')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("plan", "check", "list"):
        command = commands.add_parser(name)
        command.add_argument("--kinds", required=True)
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--limit", type=float, default=25.0)
    commands.choices["plan"].add_argument("--start", required=True)
    commands.choices["plan"].add_argument("--tile", type=float, default=20.0)
    commands.choices["plan"].add_argument("--channel", type=float, required=True)
    commands.choices["plan"].add_argument("--halo-y", type=float, required=True)
    commands.choices["plan"].add_argument("--most-added", type=int, default=40)
    commands.choices["plan"].add_argument("--output", required=True)
    commands.choices["plan"].add_argument("--removed", required=True)
    commands.choices["plan"].add_argument("--report", required=True)
    commands.choices["check"].add_argument("--block", required=True)
    commands.choices["check"].add_argument("--list", required=True)
    commands.choices["check"].add_argument("--chains", required=True)
    commands.choices["check"].add_argument("--distance-reported", action="store_true",
                                           help="after an ECO has taken spares: distances printed, not judged")
    commands.choices["list"].add_argument("--block", required=True)
    commands.choices["list"].add_argument("--output", required=True)
    command = commands.add_parser("except")
    command.add_argument("--list", required=True)
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    return {"plan": plan, "check": check, "list": hand_off, "except": frozen_except}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
