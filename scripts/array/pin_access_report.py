#!/usr/bin/env python3
"""Pin access section: each signal net of the top routed, connected, and landing on its block pin's own layer."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from abstract import ViewError, lef_statements, read_technology
from array_report import read_router_log, read_violations, write_section

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LISTED = 4


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def read_nets(path):
    """Database units per micron, and [(net, edge, layer, pin box, port box)] of the builder's table."""
    dbu = None
    nets = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            if words[0] == "units" and len(words) == 2 and dbu is None:
                dbu = int(words[1])
                continue
            if len(words) != 11:
                raise ValueError
            boxes = [int(value) for value in words[3:]]
        except ValueError:
            raise ViewError(f"{path}:{number}: unread line: {line}") from None
        nets.append((words[0], words[1], words[2], tuple(boxes[:4]), tuple(boxes[4:])))
    if dbu is None:
        raise ViewError(f"{path}: no units line")
    return dbu, nets


def via_layers(tech_lef, def_text, routing):
    """{via: routing layers it joins} from the technology LEF's vias and the routed DEF's own."""
    vias = {}
    name = None
    for words in lef_statements(Path(tech_lef).read_text()):
        if words[0] == "VIA" and name is None:
            name = words[1]
            vias[name] = []
        elif words[0] == "END" and name is not None and words[1:2] == [name]:
            name = None
        elif words[0] == "LAYER" and name is not None and words[1] in routing:
            vias[name].append(words[1])
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    for entry in re.split(r"^\s*- ", section[1], flags=re.M)[1:] if section else []:
        words = entry.split()
        vias[words[0]] = list(dict.fromkeys(word for word in words[1:] if word in routing))
    return {name: layers for name, layers in vias.items() if len(layers) == 2}


def route_shapes(entry, technology, vias, dbu):
    """Metal of one net's routing as (layer, box) pieces, and the pairs of pieces that each via joins.

    A via counts as a point on each of its two metals, so it joins only wires that run over its centre;
    its enclosures are left out.
    """
    pieces = []
    joins = []
    tokens = re.findall(r"[()]|[^\s()]+", entry)
    starts = [index for index, token in enumerate(tokens)
              if token in ("ROUTED", "FIXED", "COVER", "NEW") and (token == "NEW" or tokens[index - 1] == "+")]
    for start in starts:
        layer = tokens[start + 1]
        if layer not in technology:
            raise ValueError(f"unknown layer {layer}")
        half = round(technology[layer].width * dbu) // 2
        index = start + 2
        point = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token in ("TAPER", "MASK", "STYLE", "SHAPE", "TAPERRULE"):
                index += 1 if token == "TAPER" else 2
            elif token in ("(", "VIRTUAL"):
                virtual = token == "VIRTUAL"
                index += 1 if token == "(" else 2
                close = tokens.index(")", index)
                values = tokens[index:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                if point is not None and not virtual:
                    x0, x1 = sorted((point[0], x))
                    y0, y1 = sorted((point[1], y))
                    if x0 != x1 and y0 != y1:
                        raise ValueError(f"diagonal wire at ( {x} {y} )")
                    if y0 == y1:
                        pieces.append((layer, (x0 - extension, y0 - half, x1 + extension, y1 + half)))
                    else:
                        pieces.append((layer, (x0 - half, y0 - extension, x1 + half, y1 + extension)))
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                pieces.append((layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)))
                index += 7
            elif token in vias and point is not None:
                bottom, top = vias[token]
                if layer not in (bottom, top):
                    raise ValueError(f"via {token} does not touch {layer}")
                box = (point[0], point[1], point[0], point[1])
                joins.append((len(pieces), len(pieces) + 1))
                pieces += [(bottom, box), (top, box)]
                layer = top if layer == bottom else bottom
                half = round(technology[layer].width * dbu) // 2
                index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS else 1
            else:
                raise ValueError(f"unread word {token}")
    return pieces, joins


def connected(pieces, joins, first, second):
    """Whether pieces first and second are joined through touching metal on one layer or through vias."""
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for a, b in joins:
        parent[root(a)] = root(b)
    for a in range(len(pieces)):
        for b in range(a + 1, len(pieces)):
            if pieces[a][0] == pieces[b][0] and touches(pieces[a][1], pieces[b][1]):
                parent[root(a)] = root(b)
    return root(first) == root(second)


def routed_nets(def_path, tech_lef):
    """{net: (pieces, joins)} of the routed DEF."""
    text = Path(def_path).read_text()
    technology = read_technology(tech_lef)
    routing = {name for name, layer in technology.items() if layer.kind == "ROUTING"}
    vias = via_layers(tech_lef, text, routing)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{def_path}: no {'UNITS' if not units else 'NETS section'}")
    nets = {}
    for entry in re.split(r"^\s*- ", section[1], flags=re.M)[1:]:
        name = entry.split()[0]
        try:
            nets[name] = route_shapes(entry, technology, vias, int(units[1]))
        except (ValueError, IndexError, TypeError) as error:
            raise ValueError(f"{def_path}: net {name}: {error}") from None
    return nets


def margin_of(edge, pin, port):
    """Distance from the block's edge to the top's, along the pin."""
    return {"west": pin[0] - port[0], "south": pin[1] - port[1],
            "east": port[2] - pin[2], "north": port[3] - pin[3]}[edge]


def listed(names):
    return ", ".join(names[:LISTED]) + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


def judge(args):
    lines = []
    faults = []
    if args.status != 0:
        faults.append(f"the routing run ended with status {args.status}, see {args.log}")

    dbu, expected = None, []
    if Path(args.nets).is_file():
        try:
            dbu, expected = read_nets(args.nets)
        except ViewError as error:
            faults.append(str(error))
    else:
        faults.append(f"{args.nets} is missing")
    kinds = Counter((edge, layer) for _, edge, layer, _, _ in expected)
    if expected:
        lines.append(f"{len(expected)} signal nets, each from a top port to its block pin: "
                     + ", ".join(f"{count} {edge} {layer}" for (edge, layer), count in sorted(kinds.items())))

    told = read_router_log(args.log, faults)[1]
    violations = read_violations(args.drc, told, faults, lines)
    if violations:
        named = sorted({name for _, _, sources, _ in violations for name in re.findall(r"net:(\S+)", sources)})
        faults.append(f"{len(violations)} routing violations" + (f" on {listed(named)}" if named else ""))

    unrouted, open_nets, off_layer = [], [], []
    reached = Counter()
    if Path(args.routed_def).is_file() and Path(args.tech_lef).is_file() and expected:
        try:
            nets = routed_nets(args.routed_def, args.tech_lef)
        except (ValueError, ViewError) as error:
            nets = None
            faults.append(str(error))
        for name, _, layer, pin, port in expected if nets is not None else []:
            pieces, joins = nets.get(name, ([], []))
            if not pieces:
                unrouted.append(name)
                continue
            landing = {piece_layer for piece_layer, box in pieces if touches(box, pin)}
            if layer in landing:
                reached[layer] += 1
            else:
                off_layer.append(f"{name} ({layer} pin, lands on {'/'.join(sorted(landing)) or 'nothing'})")
            ends = [(layer, pin), (layer, port)]
            if not connected(pieces + ends, joins, len(pieces), len(pieces) + 1):
                open_nets.append(name)
        if nets is not None:
            layers = ", ".join(f"{count} {layer}" for layer, count in sorted(reached.items()))
            lines.append(f"nets routed: {len(expected) - len(unrouted)} of {len(expected)}")
            lines.append(f"nets connected from port to pin: {len(expected) - len(unrouted) - len(open_nets)}"
                         f" of {len(expected)}")
            lines.append(f"pins reached on their own layer: {sum(reached.values())} of {len(expected)}"
                         + (f" ({layers})" if layers else ""))
    elif not Path(args.routed_def).is_file():
        faults.append(f"{args.routed_def} is missing")
    elif not Path(args.tech_lef).is_file():
        faults.append(f"{args.tech_lef} is missing")
    if unrouted:
        faults.append(f"{len(unrouted)} nets not routed: {listed(unrouted)}")
    if open_nets:
        faults.append(f"{len(open_nets)} nets open between port and pin: {listed(open_nets)}")
    if off_layer:
        faults.append(f"{len(off_layer)} pins not reached on their own layer: {listed(off_layer)}")
    if not expected:
        faults.append("no signal nets to route")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    margins = sorted({margin_of(edge, pin, port) for _, edge, _, pin, port in expected})
    room = "/".join(f"{margin / dbu:.3f}" for margin in margins)
    title = "Pin access of one block in a top" + (f" {room} um larger on each side" if room else "") \
        + ", routed on M2 to M7"
    return write_section(args.output, title, lines, "pin access", bool(faults))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nets", help="nets with their pin and port boxes, from build_top.py")
    parser.add_argument("drc", help="the detailed router's violation report")
    parser.add_argument("routed_def")
    parser.add_argument("log")
    parser.add_argument("tech_lef")
    parser.add_argument("--status", type=int, default=0, help="exit status of the routing run")
    parser.add_argument("-o", "--output", required=True)
    return judge(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
