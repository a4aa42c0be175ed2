#!/usr/bin/env python3
"""Pins, routing layers, the top's M7 tracks, utilization and SLVT share of the routed block's DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]

# Every third M7 track from the third one on belongs to the top
RESERVED_LAYER = "M7"
RESERVED_PERIOD = 3
RESERVED_INDEX = 2
# M7 spacing beside a wire wider than the least width, from the LEF's spacing table
WIDE_SPACING_UM = 0.072

MAX_UTILIZATION = 52.5
MAX_SLVT = 25.0

ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
ROUTE_STARTS = ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD")


def transform(box, orient="N", dx=0, dy=0):
    x0, y0 = ORIENTS[orient](box[0], box[1])
    x1, y1 = ORIENTS[orient](box[2], box[3])
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def integers(words):
    return [int(word) for word in words if word.lstrip("-").isdigit()]


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement[2:].split()


# LEF

class Lef:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layers = {}
        self.routing_layers = []
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def read(self, path):
        text = open(path).read()
        tokens = re.sub(r'"[^"]*"', '""', re.sub(r"#[^\n]*", "", text)).split()
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and position + 1 < len(tokens):
                name = tokens[position + 1]
                end = position + 2
                while not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                body = tokens[position + 2:end]
                if word == "LAYER":
                    self.read_layer(name, body)
                elif word == "VIA":
                    self.read_via(name, body)
                elif word == "MACRO":
                    self.macros[name] = {"class": self.words_after("CLASS", body), "size": self.size(body)}
                elif word == "SITE":
                    self.sites[name] = self.size(body)
                position = end + 2
            elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                position = tokens.index("END", position) + 2
            else:
                position += 1

    def read_layer(self, name, body):
        layer = {"TYPE": None, "WIDTH": None, "SPACING": None}
        for index, word in enumerate(body[:-1]):
            if word in layer and layer[word] is None:
                layer[word] = body[index + 1] if word == "TYPE" else round(float(body[index + 1]) * self.dbu)
        if layer["TYPE"] == "ROUTING" and name not in self.routing_layers:
            self.routing_layers.append(name)
        self.layers[name] = layer

    def read_via(self, name, body):
        shapes, layer = [], None
        for index, word in enumerate(body):
            if word == "LAYER":
                layer = body[index + 1]
            elif word == "RECT":
                shapes.append((layer, tuple(round(float(value) * self.dbu) for value in body[index + 1:index + 5])))
        self.vias[name] = shapes

    def size(self, body):
        if "SIZE" not in body:
            return None
        index = body.index("SIZE")
        return (round(float(body[index + 1]) * self.dbu), round(float(body[index + 3]) * self.dbu))

    @staticmethod
    def words_after(key, body):
        if key not in body:
            return ""
        words = body[body.index(key) + 1:]
        return " ".join(words[:words.index(";")])


# DEF

class Def:
    SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")

    def __init__(self, path):
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.tracks = {}
        self.sections = {}
        section, lines = None, []
        with open(path) as stream:
            for line in stream:
                line = line.strip()
                if section is None:
                    word = line.split(" ", 1)[0]
                    if word in self.SECTIONS:
                        section, lines = word, []
                    elif word == "UNITS":
                        self.dbu = int(line.split()[3])
                    elif word == "DIEAREA":
                        values = integers(line.split())
                        self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    elif word == "ROW":
                        self.rows.append(line.split())
                    elif word == "TRACKS":
                        parts = line.split()
                        for layer in parts[parts.index("LAYER") + 1:-1]:
                            self.tracks.setdefault((layer, parts[1]), (int(parts[2]), int(parts[4]), int(parts[6])))
                elif line.startswith("END " + section):
                    self.sections[section] = " ".join(lines)
                    section = None
                else:
                    lines.append(line)

    def section(self, name):
        return statements(self.sections.get(name, ""))

    def vias(self):
        vias = {}
        for words in self.section("VIAS"):
            if "VIARULE" in words:
                vias[words[0]] = generated_via(words)
            else:
                vias[words[0]] = [(words[index + 1], tuple(integers(words[index + 2:index + 10])[:4]))
                                  for index, word in enumerate(words) if word == "RECT"]
        return vias

    def rules(self):
        return {words[0]: {words[index + 1]: int(words[index + 3]) for index, word in enumerate(words)
                           if word == "LAYER" and words[index + 2] == "WIDTH"}
                for words in self.section("NONDEFAULTRULES")}

    def components(self):
        return [(words[0], words[1]) for words in self.section("COMPONENTS")]

    def pins(self):
        """{name: (use, [(layer, box)])}, the boxes placed."""
        pins = {}
        for words in self.section("PINS"):
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            ports, port, index = [], None, 1
            while index < len(words):
                word = words[index]
                if word == "PORT" or (word == "LAYER" and port is None):
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                if word == "LAYER":
                    layer = words[index + 1]
                    index = words.index("(", index)
                    port["shapes"].append((layer, tuple(integers(words[index:index + 8])[:4])))
                    index += 8
                elif word in ("PLACED", "FIXED", "COVER") and port is not None:
                    port["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    index += 6
                else:
                    index += 1
            shapes = []
            for port in ports:
                if port["place"]:
                    x, y, orient = port["place"]
                    shapes += [(layer, transform(box, orient, x, y)) for layer, box in port["shapes"]]
            pins[words[0]] = (use, shapes)
        return pins

    def nets(self, name):
        """(net, use, words) of each net in the NETS or SPECIALNETS section."""
        for words in self.section(name):
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            yield words[0], use, words


def generated_via(words):
    """Layer boxes of a via made from a via rule: a cut array and its enclosures."""
    def values(key, count, default):
        if key not in words:
            return default
        index = words.index(key)
        return [int(value) for value in words[index + 1:index + 1 + count]]
    cut_width, cut_height = values("CUTSIZE", 2, None)
    bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    space_x, space_y = values("CUTSPACING", 2, None)
    bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4, None)
    rows, columns = values("ROWCOL", 2, (1, 1))
    origin_x, origin_y = values("ORIGIN", 2, (0, 0))
    offset = values("OFFSET", 4, (0, 0, 0, 0))
    half_x = (columns * cut_width + (columns - 1) * space_x) / 2
    half_y = (rows * cut_height + (rows - 1) * space_y) / 2

    def box(enclosure_x, enclosure_y, shift_x, shift_y):
        x, y = origin_x + shift_x, origin_y + shift_y
        return (round(x - half_x - enclosure_x), round(y - half_y - enclosure_y),
                round(x + half_x + enclosure_x), round(y + half_y + enclosure_y))
    return [(bottom, box(bottom_x, bottom_y, offset[0], offset[1])), (cut, box(0, 0, 0, 0)),
            (top, box(top_x, top_y, offset[2], offset[3]))]


def route_shapes(words, widths, special, vias):
    """(layer, box, kind) of each wire, patch and via of a net's routing. Regular
    wires end half their width past their end points, special ones at them."""
    count = len(words)
    index = 0
    while index < count:
        word = words[index]
        if word == "RECT" and special and index + 1 < count and words[index + 1] != "(":
            x0, y0, x1, y1 = integers(words[index + 2:index + 10])[:4]
            yield words[index + 1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "patch"
        if word not in ROUTE_STARTS:
            index += 1
            continue
        index += 2 if word == "SHIELD" else 1
        layer = words[index]
        index += 1
        if special:
            width = int(words[index])
            index += 1
        else:
            width = widths.get(layer)
        while index + 1 < count and (words[index] in ("TAPER", "TAPERRULE", "STYLE")
                                     or words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK")):
            index += {"TAPER": 1, "+": 3}.get(words[index], 2)
        previous = None
        while index < count:
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                point = words[index + 1:end]
                x = previous[0] if point[0] == "*" else int(point[0])
                y = previous[1] if point[1] == "*" else int(point[1])
                extension = int(point[2]) if len(point) > 2 else None
                if previous is not None and width:
                    default = 0 if special else width // 2
                    first = previous[2] if previous[2] is not None else default
                    last = extension if extension is not None else default
                    (x0, y0), (x1, y1) = sorted([previous[:2], (x, y)])
                    half = width // 2
                    if x0 == x1:
                        yield layer, (x0 - half, y0 - first, x0 + half, y1 + last), "wire"
                    else:
                        yield layer, (x0 - first, y0 - half, x1 + last, y0 + half), "wire"
                previous = (x, y, extension)
                index = end + 1
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = integers(words[index + 2:index + 7])[:4]
                yield layer, (previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1), "patch"
                index += 7
            elif word == "VIRTUAL":
                previous = (int(words[index + 2]), int(words[index + 3]), None)
                index += 5
            elif word == "MASK":
                index += 2
            elif word in vias:
                orient = "N"
                if index + 1 < count and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                    index += 1
                # The path goes on from the via's other metal
                other = layer
                for via_layer, box in vias[word]:
                    yield via_layer, transform(box, orient, previous[0], previous[1]), "via"
                    if via_layer != layer and via_layer in widths:
                        other = via_layer
                layer = other
                if not special:
                    width = widths.get(layer)
                index += 1
            elif word in ROUTE_STARTS or word == "+":
                break
            else:
                index += 1


# Checks

class Report:
    def __init__(self, dbu):
        self.dbu = dbu
        self.faults = 0

    def um(self, value):
        return value / self.dbu

    def fail(self, message):
        self.faults += 1
        print("FAIL: " + message)


def check_pins(design, report):
    um = report.um
    die = design.die
    pins = design.pins()

    # Twins: a south pin is its north twin moved to the south edge
    pairs = 0
    north = {name[len("north_"):]: pin for name, pin in pins.items() if name.startswith("north_")}
    south = {name[len("south_"):]: pin for name, pin in pins.items() if name.startswith("south_")}
    for field in sorted(set(north) | set(south)):
        if field not in north or field not in south:
            report.fail(f"{'north' if field in north else 'south'}_{field} has no twin")
            continue
        if len(north[field][1]) != 1 or len(south[field][1]) != 1:
            report.fail(f"north_{field} or south_{field} has other than one shape")
            continue
        (north_layer, high), (south_layer, low) = north[field][1][0], south[field][1][0]
        if south_layer != north_layer or (low[0], low[2]) != (high[0], high[2]) or \
                low[3] - low[1] != high[3] - high[1]:
            report.fail(f"south_{field} on {south_layer} at x {um(low[0]):.3f} to {um(low[2]):.3f}, "
                        f"depth {um(low[3] - low[1]):.3f}; north_{field} on {north_layer} at x "
                        f"{um(high[0]):.3f} to {um(high[2]):.3f}, depth {um(high[3] - high[1]):.3f}")
        elif low[1] != die[1] or high[3] != die[3]:
            report.fail(f"north_{field} or south_{field} is off its edge")
        else:
            pairs += 1
    print(f"chain pins: {pairs} south pins at their north twins' x, layer, width and depth")

    # Edges and layers
    edges = Counter()
    for name, (use, shapes) in sorted(pins.items()):
        supply = use in ("POWER", "GROUND")
        for layer, box in shapes:
            sides = [side for side, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                                ("south", box[1] <= die[1]), ("north", box[3] >= die[3]))
                     if touches]
            edges.update(sides)
            if "east" in sides:
                report.fail(f"pin {name} on the east edge ({layer}, x {um(box[0]):.3f} to {um(box[2]):.3f})")
            if layer not in (SUPPLY_LAYERS if supply else SIGNAL_LAYERS):
                report.fail(f"{'supply' if supply else 'signal'} pin {name} on {layer}")
    print("pin shapes by edge: " + ", ".join(f"{side} {edges[side]}" for side in ("west", "north", "south", "east")))


def check_routing(design, lef, report):
    um = report.um
    vias = dict(lef.vias)
    vias.update(design.vias())
    widths = {name: lef.layers[name]["WIDTH"] for name in lef.routing_layers}
    rules = design.rules()

    # The top's tracks
    if (RESERVED_LAYER, "X") not in design.tracks:
        report.fail(f"the DEF has no {RESERVED_LAYER} tracks")
        return
    start, count, step = design.tracks[(RESERVED_LAYER, "X")]
    first_track = start + RESERVED_INDEX * step
    track_step = RESERVED_PERIOD * step
    tracks = len(range(RESERVED_INDEX, count, RESERVED_PERIOD))
    half = widths[RESERVED_LAYER] // 2
    spacing = lef.layers[RESERVED_LAYER]["SPACING"]
    wide_spacing = round(WIDE_SPACING_UM * report.dbu)
    print(f"{RESERVED_LAYER}: {tracks} of {count} tracks reserved at x = {um(first_track):.3f} + "
          f"{um(track_step):.3f} k um")

    clashes = Counter()

    def check_reserved(net, box, kind):
        reach = half + wide_spacing
        low = max((box[0] - reach - first_track) // track_step, 0)
        high = min((box[2] + reach - first_track) // track_step + 1, tracks - 1)
        for track in range(low, high + 1):
            centre = first_track + track * track_step
            if box[0] < centre + half and box[2] > centre - half:
                where = "on"
            else:
                gap = centre - half - box[2] if box[2] <= centre - half else box[0] - centre - half
                if gap >= (wide_spacing if box[2] - box[0] > 2 * half else spacing):
                    continue
                where = f"{um(gap):.3f} um from"
            clashes[where == "on"] += 1
            if sum(clashes.values()) <= 20:
                report.fail(f"{kind} of {net} {where} the top's track at x = {um(centre):.3f} "
                            f"(x {um(box[0]):.3f} to {um(box[2]):.3f}, y {um(box[1]):.3f})")

    shapes = defaultdict(Counter)
    for net, use, words in design.nets("NETS"):
        net_widths = widths
        if "NONDEFAULTRULE" in words:
            net_widths = dict(widths, **rules.get(words[words.index("NONDEFAULTRULE") + 1], {}))
        for layer, box, kind in route_shapes(words, net_widths, False, vias):
            shapes["signal"][layer] += 1
            if layer == RESERVED_LAYER:
                check_reserved(net, box, "signal " + kind)

    supply_nets = 0
    for net, use, words in design.nets("SPECIALNETS"):
        group = "supply" if use in ("POWER", "GROUND") else "signal"
        supply_nets += group == "supply"
        for layer, box, kind in route_shapes(words, widths, True, vias):
            shapes[group][layer] += 1
            if layer == RESERVED_LAYER:
                check_reserved(net, box, f"{group} {kind}")

    print(f"{RESERVED_LAYER} shapes on the top's tracks: {clashes[True]}, closer than the spacing rule: "
          f"{clashes[False]}")
    for group in ("signal", "supply"):
        layers = [layer for layer in lef.routing_layers if shapes[group][layer]]
        print(f"{group} routing on {', '.join(layers) if layers else 'no layer'}")
    stray = [layer for layer in lef.routing_layers if shapes["signal"][layer] and layer not in SIGNAL_LAYERS]
    if stray:
        report.fail(f"signal wires or vias on {', '.join(stray)}")
    if supply_nets < 2:
        report.fail(f"{supply_nets} supply nets")
    for layer in SUPPLY_LAYERS:
        if not shapes["supply"][layer]:
            report.fail(f"no supply straps on {layer}")


def check_area(design, lef, report):
    area = Counter()
    flavours = Counter()
    for name, master in design.components():
        if master not in lef.macros or not lef.macros[master]["size"]:
            report.fail(f"{name}: no LEF size for {master}")
            continue
        kind = lef.macros[master]["class"]
        width, height = lef.macros[master]["size"]
        if kind.startswith("BLOCK"):
            area["macros"] += width * height
        elif kind == "CORE WELLTAP":
            area["taps"] += width * height
        elif kind != "CORE SPACER":
            area["standard cells"] += width * height
            flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
            flavours[flavour[1] + "VT" if flavour else "other"] += 1

    # The core is the rows' extent
    boxes = []
    for row in design.rows:
        x, y, columns, rows, step_x, step_y = (int(value) for value in row[3:5] + row[7:8] + row[9:10] + row[11:13])
        site = lef.sites.get(row[2]) or (step_x, step_y)
        boxes.append((x, y, x + step_x * (columns - 1) + site[0], y + step_y * (rows - 1) + site[1]))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * sum(area.values()) / core_area
    square = report.dbu ** 2
    print(f"core {report.um(core[2] - core[0]):.2f} x {report.um(core[3] - core[1]):.2f} um: "
          + ", ".join(f"{kind} {value / square:.1f}" for kind, value in area.items())
          + f" um2, utilization {utilization:.1f}%")
    if utilization > MAX_UTILIZATION:
        report.fail(f"utilization {utilization:.1f}% is above {MAX_UTILIZATION}%")

    cells = sum(flavours.values())
    slvt = 100.0 * flavours["SLVT"] / cells if cells else 0.0
    print(f"{cells} standard cells without fill and taps: "
          + ", ".join(f"{flavour} {number}" for flavour, number in sorted(flavours.items()))
          + f", SLVT {slvt:.1f}%")
    if slvt > MAX_SLVT:
        report.fail(f"SLVT is {slvt:.1f}% of the cells, above {MAX_SLVT:g}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+", help="technology LEF first, then cells and macros")
    args = parser.parse_args()

    design = Def(args.def_file)
    lef = Lef(design.dbu)
    for path in args.lef_files:
        lef.read(path)
    report = Report(design.dbu)
    if design.die is None or not design.rows:
        report.fail("the DEF has no die area or no rows")
    else:
        check_pins(design, report)
        check_routing(design, lef, report)
        check_area(design, lef, report)

    print("LAYOUT FAIL" if report.faults else "LAYOUT PASS")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
