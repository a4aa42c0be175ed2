"""LEF abstract, technology LEF and pin-order file of the block, as the column checks read them."""

import re
from dataclasses import dataclass, field
from pathlib import Path

COPIES = 4
EDGES = ("west", "north", "east", "south")


class ViewError(Exception):
    pass


@dataclass
class Shape:
    layer: str
    box: tuple  # (x0, y0, x1, y1) in database units


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    dbu: int
    width: int = 0
    height: int = 0
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin.use not in ("POWER", "GROUND")}

    def supply_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin.use in ("POWER", "GROUND")}

    def edges_of(self, box):
        x0, y0, x1, y1 = box
        hits = (x0 <= 0, y1 >= self.height, x1 >= self.width, y0 <= 0)
        return [edge for edge, hit in zip(EDGES, hits) if hit]

    def copy_origin(self, copy):
        """Copy 0 sits at the north end of the column."""
        return 0, (COPIES - 1 - copy) * self.height


@dataclass
class Layer:
    name: str
    kind: str
    direction: str = ""
    pitch: float = 0.0
    width: float = 0.0
    spacing: float = 0.0
    offset: float | None = None


def lef_statements(text):
    """Statements of a LEF file as word lists, with comments and quoted strings taken out."""
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    words = []
    for token in re.findall(r"[^\s;]+|;|\n", text):
        if token == ";":
            words.append(";")
            yield words
            words = []
        elif token == "\n":
            # END and block openers stand without a semicolon
            if words and words[0] in ("END", "MACRO", "PIN", "PORT", "OBS", "LAYER", "UNITS", "SITE", "VIA",
                                      "PROPERTYDEFINITIONS", "VIARULE", "NONDEFAULTRULE") \
                    and (words[0] != "LAYER" or len(words) == 2):
                yield words
                words = []
        else:
            words.append(token)
    if words:
        yield words


def read_abstract(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    dbu = 1000
    macro = None
    pin = None
    section = None
    layer = None
    ignored = {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "PROPERTY", "ANTENNAMODEL",
               "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
               "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
               "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
    for words in lef_statements(path.read_text()):
        head = words[0]
        if macro is None:
            if head == "DATABASE":
                dbu = int(words[2])
            elif head == "MACRO":
                if len(words) != 2:
                    raise ViewError(f"{path}: unread line: {' '.join(words)}")
                macro = Macro(words[1], dbu)
            continue

        def units(values):
            return tuple(round(float(value) * dbu) for value in values)

        if head == "END":
            name = words[1] if len(words) > 1 else None
            if section == "port" and name is None:
                section = "pin"
            elif section == "pin" and name == pin.name:
                section, pin = None, None
            elif section == "obs" and name is None:
                section = None
            elif section is None and name == macro.name:
                return macro
            else:
                raise ViewError(f"{path}: unexpected END {name or ''} in macro {macro.name}")
            layer = None
        elif head == "SIZE" and section is None:
            macro.width, macro.height = units((words[1], words[3]))
        elif head == "PIN" and section is None:
            pin = macro.pins.setdefault(words[1], Pin(words[1]))
            section = "pin"
        elif head == "DIRECTION" and section == "pin":
            pin.direction = words[1].lower()
        elif head == "USE" and section == "pin":
            pin.use = words[1]
        elif head == "PORT" and section == "pin":
            section = "port"
        elif head == "OBS" and section is None:
            section = "obs"
        elif head == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif head == "RECT" and section in ("port", "obs") and layer:
            values = words[3:-1] if words[1] == "MASK" else words[1:-1]
            if len(values) != 4:
                raise ViewError(f"{path}: unread rectangle: {' '.join(words)}")
            x0, y0, x1, y1 = units(values)
            shape = Shape(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            (pin.shapes if section == "port" else macro.obstructions).append(shape)
        elif head in ignored:
            continue
        else:
            raise ViewError(f"{path}: unread line in macro {macro.name}: {' '.join(words)}")
    raise ViewError(f"{path}: no complete MACRO")


def read_technology(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    layers = {}
    layer = None
    for words in lef_statements(path.read_text()):
        head = words[0]
        if head == "LAYER" and layer is None and len(words) == 2:
            layer = Layer(words[1], "")
        elif layer is None:
            continue
        elif head == "END" and words[1:2] == [layer.name]:
            layers[layer.name] = layer
            layer = None
        elif head == "TYPE":
            layer.kind = words[1]
        elif head == "DIRECTION":
            layer.direction = words[1]
        elif head == "PITCH":
            layer.pitch = float(words[1])
        elif head == "WIDTH":
            layer.width = float(words[1])
        elif head == "OFFSET":
            layer.offset = float(words[1])
        elif head == "SPACING" and len(words) == 3 and not layer.spacing:
            layer.spacing = float(words[1])
    return layers


@dataclass
class PinOrder:
    name: str
    direction: str
    edge: str
    offset: float
    layer: str
    width: float
    depth: float


def read_pin_order(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    rows = {}
    header = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "pin" and not header:
            header = True
            continue
        if len(words) != 8 or words[2] not in EDGES:
            raise ViewError(f"{path}:{number}: unread line: {line}")
        name, direction, edge, _, offset, layer, width, depth = words
        rows[name] = PinOrder(name, direction, edge, float(offset), layer, float(width), float(depth))
    if not header or not rows:
        raise ViewError(f"{path}: no pin table")
    return rows


def bus_ports(names):
    """{port: (msb, lsb) or None} from a list of bit and scalar names."""
    ports = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            base, bit = match[1], int(match[2])
            low, high = ports.get(base) or (bit, bit)
            ports[base] = (min(low, bit), max(high, bit))
        else:
            ports[name] = None
    return {name: (span[1], span[0]) if span else None for name, span in ports.items()}
