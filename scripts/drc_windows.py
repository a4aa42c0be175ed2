#!/usr/bin/env python3
"""Which of sign-off's DRC windows hold the wires of some nets, or the spare
groups of a spare list, and which of those a set of DRC runs judged.

Sign-off cuts the die into a grid of windows (532 on this die, 28 by 19) and
draws a fifth of them a run, each written as windowN.gds in the run's drc
folder with the shapes around it. A window GDS is placed on the grid by the
centre of its own small shapes. A net's wire counts in every window that its
segments or vias touch, in the start DEF and in the final one, so that a
removed wire counts too.
"""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")


def net_points(path, names):
    """Segment end points and via points of the listed nets' wiring, in um."""
    points = {}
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
                net = head.group(1).replace("\\", "")
            if net not in names:
                continue
            match = re.search(r"(?:ROUTED|NEW) M\d (.*)", line)
            if not match:
                continue
            x = y = None
            segment = []
            for px, py in POINT.findall(match.group(1)):
                x = x if px == "*" else int(px) / 1000
                y = y if py == "*" else int(py) / 1000
                segment.append((x, y))
            points.setdefault(net, []).append(segment)
    return points


def touched_windows(segments, width, height, columns, rows):
    cells = set()
    step_x, step_y = width / columns, height / rows
    for segment in segments:
        xs = [point[0] for point in segment]
        ys = [point[1] for point in segment]
        for column in range(int(min(xs) // step_x), int(max(xs) // step_x) + 1):
            for row in range(int(min(ys) // step_y), int(max(ys) // step_y) + 1):
                cells.add((min(column, columns - 1), min(row, rows - 1)))
    return cells


def drawn_windows(folder, width, height, columns, rows):
    import klayout.db as db

    cells = {}
    for path in sorted(Path(folder).glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        box = db.Box()
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                bbox = shape.bbox()
                if bbox.width() < 20000 and bbox.height() < 20000:
                    box += bbox
        if box.empty():
            sys.exit(f"{path}: no shapes to place it by")
        centre = box.center().to_dtype(layout.dbu)
        cell = (min(int(centre.x // (width / columns)), columns - 1), min(int(centre.y // (height / rows)), rows - 1))
        cells[cell] = path.name
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start")
    parser.add_argument("--final")
    parser.add_argument("--nets")
    parser.add_argument("--groups", help="a spare list, whose groups are counted in place of nets")
    parser.add_argument("--die", nargs=2, type=float, default=[278.64, 185.76])
    parser.add_argument("--grid", nargs=2, type=int, default=[28, 19])
    parser.add_argument("drc_folders", nargs="+")
    args = parser.parse_args()
    width, height = args.die
    columns, rows = args.grid
    changed = {}
    if args.groups:
        for line in open(args.groups):
            if line.startswith("#") or not line.strip():
                continue
            group, name, master, x, y, orient = line.split()
            corner = (float(x), float(y))
            for cell in touched_windows([[corner, (corner[0] + 0.27, corner[1] + 0.27)]], width, height, columns, rows):
                changed.setdefault(cell, set()).add(f"group {group}")
    else:
        names = {line.split("#")[0].strip() for line in open(args.nets)} - {""}
        for path in (args.start, args.final):
            for net, segments in net_points(path, names).items():
                for cell in touched_windows(segments, width, height, columns, rows):
                    changed.setdefault(cell, set()).add(net)
    judged = {}
    for folder in args.drc_folders:
        drawn = drawn_windows(folder, width, height, columns, rows)
        print(f"{folder}: {len(drawn)} windows")
        for cell in drawn:
            if cell in changed:
                judged.setdefault(cell, []).append(folder)
    step_x, step_y = width / columns, height / rows
    for cell in sorted(changed):
        column, row = cell
        runs = ", ".join(Path(folder).parent.name for folder in judged.get(cell, [])) or "not judged"
        print(f"window {column:2d} {row:2d} ({column * step_x:6.2f} {row * step_y:6.2f} to "
              f"{(column + 1) * step_x:6.2f} {(row + 1) * step_y:6.2f} um): {', '.join(sorted(changed[cell]))}: {runs}")
    left = sorted(set(changed) - set(judged))
    what = "spare groups" if args.groups else "changed wires"
    print(f"{len(changed)} windows hold {what}, {len(changed) - len(left)} judged, {len(left)} not judged")
    if args.groups:
        groups = {name for names in changed.values() for name in names}
        seen = {name for cell in judged for name in changed[cell]}
        print(f"{len(seen)} of {len(groups)} groups lie at least partly in a judged window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
