#!/usr/bin/env python3
"""Hold a routed DEF's wiring as special wiring, and splice new routes back."""

import argparse
import os
import re
import sys

WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def read_net_names(path):
    names = []
    with open(path) as stream:
        for line in stream:
            name = line.split("#", 1)[0].strip()
            if name:
                names.append(name)
    return names


def default_tech_lef():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")


# Layer widths
def lef_widths(path):
    widths = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if tokens[0] == "LAYER" and layer is None and len(tokens) == 2:
                layer = tokens[1]
            elif layer is not None and tokens[0] == "END" and tokens[1:2] == [layer]:
                layer = None
            elif layer is not None and tokens[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(tokens[1])
    return widths


def def_units(lines):
    for line in lines[:200]:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    raise DefError("no UNITS DISTANCE MICRONS line")


def section(lines, name):
    """Line indices of the section's header and END line."""
    start = end = None
    header = re.compile(r"^%s \d+ ;" % name)
    for index, line in enumerate(lines):
        if start is None:
            if header.match(line):
                start = index
        elif line.startswith("END " + name):
            end = index
            break
    if start is None or end is None:
        raise DefError("no %s section" % name)
    return start, end


def nondefault_widths(lines, units):
    rules = {}
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except DefError:
        return rules
    rule = None
    for line in lines[start + 1:end]:
        tokens = line.split()
        if tokens[:1] == ["-"]:
            rule = rules.setdefault(tokens[1], {})
        elif rule is not None:
            for at in range(len(tokens) - 3):
                if tokens[at] == "LAYER" and tokens[at + 2] == "WIDTH":
                    rule[tokens[at + 1]] = int(tokens[at + 3])
    return rules


def statements(lines, start, end):
    """(first, last) line indices of each '- NAME' statement in a section."""
    spans = []
    first = None
    for index in range(start + 1, end):
        line = lines[index]
        if first is None:
            if line.lstrip().startswith("- "):
                first = index
            else:
                continue
        if line.rstrip().endswith(";"):
            spans.append((first, index))
            first = None
    if first is not None:
        raise DefError("statement at line %d has no end" % (first + 1))
    return spans


def statement_name(line):
    return line.split(None, 2)[1]


def wiring_start(lines, first, last):
    """Index of the statement's first wiring line, or None."""
    for index in range(first, last + 1):
        tokens = lines[index].split()
        for at in range(len(tokens) - 1):
            if tokens[at] == "+" and tokens[at + 1] in WIRING_KEYWORDS:
                if at != 0:
                    raise DefError("wiring does not start a line at line %d" % (index + 1))
                return index
    return None


def connections(lines, first, last):
    text = " ".join(lines[first:last + 1]).replace(";", " ")
    tokens = text.split()
    pins = set()
    at = 2
    while at < len(tokens) and tokens[at] != "+":
        if tokens[at] != "(":
            raise DefError("unexpected %r in connections of %s" % (tokens[at], tokens[1]))
        close = tokens.index(")", at)
        pins.add(tuple(tokens[at + 1:close]))
        at = close + 1
    return pins


# Regular wiring to rectangles
class WireConverter:
    def __init__(self, layer_widths, rules):
        self.layer_widths = layer_widths
        self.rules = rules

    def width(self, layer, rule, taper_rule, taper):
        if taper_rule is not None:
            return self.rules[taper_rule].get(layer, self.layer_widths[layer])
        if rule is not None and not taper:
            return self.rules[rule].get(layer, self.layer_widths[layer])
        return self.layer_widths[layer]

    def shapes(self, name, tokens, rule):
        """Wires as (layer, width, x0, y0, x1, y1, horizontal), patches as
        (layer, x0, y0, x1, y1) and vias as (layer, name, x, y)."""
        wires, patches, vias = [], [], []
        at = 0
        count = len(tokens)
        while at < count:
            token = tokens[at]
            if token == "+" and tokens[at + 1] in WIRING_KEYWORDS:
                at += 2
            elif token == "NEW":
                at += 1
            elif token == ";":
                break
            else:
                raise DefError("net %s: unexpected %r in wiring" % (name, token))
            layer = tokens[at]
            at += 1
            taper = False
            taper_rule = None
            if tokens[at] == "TAPER":
                taper = True
                at += 1
            elif tokens[at] == "TAPERRULE":
                taper_rule = tokens[at + 1]
                at += 2
            if tokens[at] in ("STYLE", "MASK"):
                raise DefError("net %s: %s wiring is not handled" % (name, tokens[at]))
            width = self.width(layer, rule, taper_rule, taper)
            half = width // 2
            previous = None
            after_via = False
            while at < count and tokens[at] not in ("NEW", "+", ";"):
                token = tokens[at]
                if token == "(":
                    close = tokens.index(")", at)
                    values = tokens[at + 1:close]
                    at = close + 1
                    if after_via:
                        raise DefError("net %s: wire continues after a via" % name)
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = half if len(values) < 3 else int(values[2])
                    point = (x, y, extension)
                    if previous is not None:
                        wires.append(self.segment(name, layer, width, previous, point))
                    previous = point
                elif token == "RECT":
                    dx0, dy0, dx1, dy1 = (int(value) for value in tokens[at + 2:at + 6])
                    x, y = previous[0], previous[1]
                    patches.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
                    at += 7
                elif token == "VIRTUAL":
                    close = tokens.index(")", at)
                    values = tokens[at + 2:close]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    previous = (x, y, half)
                    at = close + 1
                else:
                    if at + 1 < count and tokens[at + 1] in ORIENTATIONS:
                        raise DefError("net %s: rotated via %s is not handled" % (name, token))
                    vias.append((layer, token, previous[0], previous[1]))
                    after_via = True
                    at += 1
        return wires, patches, vias

    @staticmethod
    def segment(name, layer, width, start, end):
        (x0, y0, e0), (x1, y1, e1) = start, end
        half = width // 2
        if y0 == y1:
            if x0 > x1:
                (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
            return (layer, width, x0 - e0, y0 - half, x1 + e1, y1 + half, True)
        if x0 == x1:
            if y0 > y1:
                (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
            return (layer, width, x0 - half, y0 - e0, x1 + half, y1 + e1, False)
        raise DefError("net %s: diagonal wire on %s" % (name, layer))


def special_wiring(wires, patches, vias):
    """Special wiring lines that draw exactly the given rectangles."""
    paths = []
    rects = []
    for layer, width, x0, y0, x1, y1, horizontal in wires:
        if width % 2:
            rects.append((layer, x0, y0, x1, y1))
        elif horizontal:
            middle = (y0 + y1) // 2
            paths.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, x0, middle, x1, middle))
        else:
            middle = (x0 + x1) // 2
            paths.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, middle, y0, middle, y1))
    for layer, name, x, y in vias:
        paths.append("%s 0 ( %d %d ) %s" % (layer, x, y, name))
    rects.extend(patches)
    lines = []
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
    for layer, x0, y0, x1, y1 in rects:
        lines.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x0, y0, x1, y1))
    return lines


def read_lines(path):
    with open(path, newline="") as stream:
        return stream.read().split("\n")


def write_lines(path, lines):
    with open(path, "w", newline="") as stream:
        stream.write("\n".join(lines))


def hold(arguments):
    route = read_net_names(arguments.route)
    lines = read_lines(arguments.input)
    units = def_units(lines)
    layer_widths = {layer: int(round(width * units)) for layer, width in lef_widths(arguments.lef).items()}
    converter = WireConverter(layer_widths, nondefault_widths(lines, units))
    special_start, special_end = section(lines, "SPECIALNETS")
    nets_start, nets_end = section(lines, "NETS")
    if nets_start < special_end:
        raise DefError("NETS comes before SPECIALNETS")

    wanted = set(route)
    routed_nets = []
    held_nets = []
    found = set()
    for first, last in statements(lines, nets_start, nets_end):
        name = statement_name(lines[first])
        wiring = wiring_start(lines, first, last)
        header = lines[first:last + 1] if wiring is None else lines[first:wiring]
        header = list(header)
        header[-1] = re.sub(r"\s*;\s*$", "", header[-1])
        if name in wanted:
            found.add(name)
            header[-1] += " ;"
            routed_nets.extend(header)
            continue

        # Held net: connections and USE as given, shapes as special wiring
        rule = None
        text = " ".join(header)
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if match:
            rule = match.group(1)
            header = [re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", line) for line in header]
        body = []
        if wiring is not None:
            tokens = " ".join(lines[wiring:last + 1]).split()
            body = special_wiring(*converter.shapes(name, tokens, rule))
        held = header + body
        held[-1] += " ;"
        held_nets.extend(held)

    missing = [name for name in route if name not in found]
    if missing:
        raise DefError("nets to route not in %s: %s" % (arguments.input, " ".join(missing)))

    special_count = int(lines[special_start].split()[1])
    held_count = int(lines[nets_start].split()[1]) - len(found)
    output = lines[:special_start]
    output.append("SPECIALNETS %d ;" % (special_count + held_count))
    output.extend(lines[special_start + 1:special_end])
    output.extend(held_nets)
    output.extend(lines[special_end:nets_start])
    output.append("NETS %d ;" % len(found))
    output.extend(routed_nets)
    output.extend(lines[nets_end:])
    write_lines(arguments.output, output)
    print("held %d nets as special wiring, %d left to route" % (held_count, len(found)))


def net_statements(lines):
    start, end = section(lines, "NETS")
    index = {}
    for first, last in statements(lines, start, end):
        index[statement_name(lines[first])] = (first, last)
    return index


def splice(arguments):
    route = read_net_names(arguments.route)
    lines = read_lines(arguments.input)
    routed_lines = read_lines(arguments.routed)
    nets = net_statements(lines)
    routed_nets = net_statements(routed_lines)

    faults = []
    replacements = {}
    for name in route:
        if name not in nets:
            faults.append("%s is not in %s" % (name, arguments.input))
            continue
        if name not in routed_nets:
            faults.append("%s is not in %s" % (name, arguments.routed))
            continue
        first, last = nets[name]
        routed_first, routed_last = routed_nets[name]
        wiring = wiring_start(lines, first, last)
        routed_wiring = wiring_start(routed_lines, routed_first, routed_last)
        if routed_wiring is None:
            faults.append("%s is unrouted in %s" % (name, arguments.routed))
            continue
        header_end = last if wiring is None else wiring - 1
        pins = connections(lines, first, header_end)
        routed_pins = connections(routed_lines, routed_first, routed_wiring - 1)
        if pins != routed_pins:
            faults.append("%s connects %d pins in %s but %d in %s, %d differing" % (
                name, len(pins), arguments.input, len(routed_pins), arguments.routed,
                len(pins ^ routed_pins)))
            continue
        header = lines[first:header_end + 1]
        header[-1] = re.sub(r"\s*;\s*$", "", header[-1])
        replacements[first] = (last, header + routed_lines[routed_wiring:routed_last + 1])
    if faults:
        raise DefError("\n".join(faults))

    output = []
    index = 0
    for first in sorted(replacements):
        last, statement = replacements[first]
        output.extend(lines[index:first])
        output.extend(statement)
        index = last + 1
    output.extend(lines[index:])
    write_lines(arguments.output, output)
    print("spliced the wiring of %d nets" % len(replacements))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    hold_parser = commands.add_parser("hold", help="move all other nets' wiring to special wiring")
    hold_parser.add_argument("--route", required=True, help="file of net names to route")
    hold_parser.add_argument("--lef", default=default_tech_lef(), help="technology LEF for the layer widths")
    hold_parser.add_argument("input")
    hold_parser.add_argument("output")
    hold_parser.set_defaults(run=hold)

    splice_parser = commands.add_parser("splice", help="take the listed nets' wiring from a routed DEF")
    splice_parser.add_argument("--route", required=True, help="file of net names to route")
    splice_parser.add_argument("--routed", required=True, help="DEF written by the routing session")
    splice_parser.add_argument("input")
    splice_parser.add_argument("output")
    splice_parser.set_defaults(run=splice)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (DefError, OSError, KeyError, ValueError, IndexError) as error:
        print("held_wiring: %s" % error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
