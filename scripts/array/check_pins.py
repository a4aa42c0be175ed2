#!/usr/bin/env python3
"""Pins, supply straps and reserved M7 tracks of four abstracts abutted in a column."""

import argparse
import sys
from pathlib import Path

from abstract import COPIES, ViewError, read_abstract, read_pin_order, read_technology

RESERVED_LAYER = "M7"
RESERVED_PERIOD = 3
LISTED = 8


def um(value, dbu):
    return f"{value / dbu:.3f}"


def placed(box, origin):
    x0, y0, x1, y1 = box
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def merged(intervals):
    spans = []
    for low, high in sorted(intervals):
        if spans and low <= spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], high)
        else:
            spans.append([low, high])
    return spans


def open_channels(shapes, width):
    """x spans of [0, width] that no shape on the layer covers, at any height."""
    channels = []
    left = 0
    for low, high in merged((shape.box[0], shape.box[2]) for shape in shapes):
        if low > left:
            channels.append((left, low))
        left = max(left, high)
    if left < width:
        channels.append((left, width))
    return channels


def reserved_tracks(macro, layer):
    """Track centres on the layer that are open over the block's full height, and a note on the grid.

    A track counts when its wire and the layer's spacing on both sides lie in an open channel. Where the
    technology LEF gives the layer no offset, the grid's offset is taken from the channels that hold
    exactly one wire, which must all agree.
    """
    dbu = macro.dbu
    pitch = round(layer.pitch * dbu)
    half = round(layer.width * dbu) // 2
    clearance = half + round(layer.spacing * dbu)
    if pitch <= 0 or half <= 0:
        raise ViewError(f"{layer.name}: no pitch or width in the technology LEF")
    shapes = [shape for shape in macro.obstructions if shape.layer == layer.name]
    shapes += [shape for pin in macro.pins.values() for shape in pin.shapes if shape.layer == layer.name]
    if not shapes:
        raise ViewError(f"the abstract has no {layer.name} obstruction to mark the reserved tracks")

    # Feasible centre range of each channel; the die edge needs the wire inside only
    ranges = []
    for low, high in open_channels(shapes, macro.width):
        first = low + (half if low == 0 else clearance)
        last = high - (half if high == macro.width else clearance)
        if first <= last:
            ranges.append((first, last))

    if layer.offset is not None:
        phase = round(layer.offset * dbu) % pitch
        source = "technology LEF"
    else:
        phases = {first % pitch for first, last in ranges if first == last}
        if len(phases) != 1:
            raise ViewError(f"the technology LEF gives no {layer.name} offset, and the single-track channels"
                            f" of the abstract give {len(phases)} grid offsets instead of one")
        phase = phases.pop()
        source = f"the abstract's single-track channels, as the technology LEF gives no {layer.name} offset"

    tracks = []
    for first, last in ranges:
        centre = first + (phase - first) % pitch
        while centre <= last:
            tracks.append(centre)
            centre += pitch
    grid = [centre for centre in range(phase, macro.width - half + 1, pitch) if centre >= half]
    note = (f"{layer.name} grid: pitch {um(pitch, dbu)} um from the technology LEF, offset {um(phase, dbu)} um"
            f" from {source}; {len(grid)} tracks across the block")
    return tracks, grid, note


class Findings:
    def __init__(self):
        self.lines = []
        self.failed = False

    def add(self, text):
        self.lines.append(text)

    def fail(self, title, items):
        if not items:
            return
        self.failed = True
        self.lines.append(f"FAIL {title}: {len(items)}")
        for item in items[:LISTED]:
            self.lines.append(f"  {item}")
        if len(items) > LISTED:
            self.lines.append(f"  ... and {len(items) - LISTED} more")


def check_edges(macro, findings):
    dbu = macro.dbu
    east = []
    stray = []
    for name, pin in sorted(macro.pins.items()):
        for shape in pin.shapes:
            if shape.box[2] >= macro.width:
                east.append(f"{name} on {shape.layer} at x {um(shape.box[0], dbu)}-{um(shape.box[2], dbu)} um")
        if pin.use in ("POWER", "GROUND"):
            continue
        edges = [tuple(macro.edges_of(shape.box)) for shape in pin.shapes]
        if len(edges) != 1 or len(edges[0]) != 1:
            stray.append(f"{name}: {len(pin.shapes)} shapes, on edges {edges}")
    counts = {}
    for pin in macro.signal_pins().values():
        if len(pin.shapes) == 1:
            edges = macro.edges_of(pin.shapes[0].box)
            if len(edges) == 1:
                counts[edges[0]] = counts.get(edges[0], 0) + 1
    findings.add("signal pins by edge: " + ", ".join(f"{counts.get(edge, 0)} {edge}"
                                                     for edge in ("west", "north", "east", "south")))
    findings.fail("pins on the east edge", east)
    findings.fail("signal pins not on exactly one edge with one shape", stray)


def check_twins(macro, findings):
    dbu = macro.dbu
    pins = macro.signal_pins()
    north = {name[len("north_"):]: pin for name, pin in pins.items() if name.startswith("north_")}
    south = {name[len("south_"):]: pin for name, pin in pins.items() if name.startswith("south_")}
    unpaired = [f"north_{name} has no south twin" for name in sorted(set(north) - set(south))]
    unpaired += [f"south_{name} has no north twin" for name in sorted(set(south) - set(north))]
    findings.fail("chain pins without a twin", unpaired)

    names = sorted(set(north) & set(south))
    misses = []
    for copy in range(COPIES - 1):
        lower = copy + 1
        edge = macro.copy_origin(copy)[1]
        met = 0
        for name in names:
            upper_pin, lower_pin = south[name], north[name]
            if len(upper_pin.shapes) != 1 or len(lower_pin.shapes) != 1:
                misses.append(f"hop {copy}: south_{name} or north_{name} has more than one shape")
                continue
            upper = upper_pin.shapes[0]
            lower_shape = lower_pin.shapes[0]
            ux0, uy0, ux1, uy1 = placed(upper.box, macro.copy_origin(copy))
            lx0, ly0, lx1, ly1 = placed(lower_shape.box, macro.copy_origin(lower))
            faults = []
            if upper_pin.direction == lower_pin.direction:
                faults.append(f"both are {upper_pin.direction}s")
            if upper.layer != lower_shape.layer:
                faults.append(f"layer {upper.layer} against {lower_shape.layer}")
            if (ux0, ux1) != (lx0, lx1):
                faults.append(f"x {um(ux0, dbu)}-{um(ux1, dbu)} against {um(lx0, dbu)}-{um(lx1, dbu)} um")
            if uy0 != edge or ly1 != edge:
                faults.append(f"edges at y {um(uy0, dbu)} and {um(ly1, dbu)} against the shared edge at"
                              f" {um(edge, dbu)} um")
            if uy1 - uy0 != ly1 - ly0:
                faults.append(f"depth {um(uy1 - uy0, dbu)} against {um(ly1 - ly0, dbu)} um")
            if faults:
                misses.append(f"hop {copy}: south_{name} of copy {copy} misses its twin north_{name} of copy"
                              f" {lower}: " + ", ".join(faults))
            else:
                met += 1
        findings.add(f"hop {copy} (copy {copy} south to copy {lower} north): {met} of {len(names)} twin pins meet"
                     f" at y = {um(edge, dbu)} um")
    findings.fail("chain pins that miss their twins", misses)


def check_pin_order(macro, order, findings):
    """The pin-order file tells the same edges, offsets, layers and sizes as the LEF."""
    dbu = macro.dbu
    pins = macro.signal_pins()
    disagree = [f"{name}: in the pin-order file only" for name in sorted(set(order) - set(pins))]
    disagree += [f"{name}: in the LEF only" for name in sorted(set(pins) - set(order))]
    for name in sorted(set(order) & set(pins)):
        row, pin = order[name], pins[name]
        if len(pin.shapes) != 1:
            continue
        shape = pin.shapes[0]
        edges = macro.edges_of(shape.box)
        x0, y0, x1, y1 = (value / dbu for value in shape.box)
        if row.edge in ("west", "east"):
            offset, width, depth = (y0 + y1) / 2, y1 - y0, x1 - x0
        else:
            offset, width, depth = (x0 + x1) / 2, x1 - x0, y1 - y0
        faults = []
        if edges != [row.edge]:
            faults.append(f"edge {row.edge} against {'/'.join(edges) or 'none'}")
        if row.direction != pin.direction:
            faults.append(f"direction {row.direction} against {pin.direction}")
        if row.layer != shape.layer:
            faults.append(f"layer {row.layer} against {shape.layer}")
        for label, listed, drawn in (("offset", row.offset, offset), ("width", row.width, width),
                                     ("depth", row.depth, depth)):
            # The file rounds to 1 nm
            if abs(listed - drawn) > 0.0005 + 1e-9:
                faults.append(f"{label} {listed:.3f} against {drawn:.3f} um")
        if faults:
            disagree.append(f"{name}: pin-order file against LEF: " + ", ".join(faults))
    findings.add(f"pin-order file: {len(order)} signal pins, {len(pins)} in the LEF")
    findings.fail("pins where the pin-order file and the LEF disagree", disagree)


def check_supplies(macro, technology, findings):
    dbu = macro.dbu
    straps = [(name, shape) for name, pin in sorted(macro.supply_pins().items()) for shape in pin.shapes]
    layers = sorted({shape.layer for _, shape in straps})
    missing = [f"{net} has no pin on M9" for net in ("VDD", "VSS")
               if not any(name == net and shape.layer == "M9" for name, shape in straps)]
    findings.fail("supply nets without M9 pins", missing)
    if "M8" not in layers:
        findings.add("M8: no supply pins in the abstract")

    misses = []
    for layer_name in layers:
        layer = technology.get(layer_name)
        if layer is None:
            misses.append(f"{layer_name} is not in the technology LEF")
            continue
        on_layer = [(name, shape.box) for name, shape in straps if shape.layer == layer_name]
        for copy in range(COPIES - 1):
            edge = macro.copy_origin(copy)[1]
            lower = {(name, box[0], box[2]): placed(box, macro.copy_origin(copy + 1)) for name, box in on_layer}
            met = 0
            for name, box in on_layer:
                x0, y0, x1, y1 = placed(box, macro.copy_origin(copy))
                twin = lower.get((name, box[0], box[2]))
                if twin is None:
                    misses.append(f"hop {copy}: {name} {layer_name} at x {um(x0, dbu)}-{um(x1, dbu)} um has no twin")
                elif layer.direction == "VERTICAL" and not (y0 <= edge <= twin[3]):
                    misses.append(f"hop {copy}: {name} {layer_name} strap at x {um(x0, dbu)} um spans"
                                  f" y {um(y0, dbu)} and its twin reaches {um(twin[3], dbu)}, apart at the edge"
                                  f" {um(edge, dbu)} um")
                else:
                    met += 1
            how = "continuous across" if layer.direction == "VERTICAL" else "at the same x on both sides of"
            findings.add(f"hop {copy}: {met} of {len(on_layer)} {layer_name} supply pin shapes {how} the edge at"
                         f" y = {um(edge, dbu)} um")
    findings.fail("supply pins that do not line up", misses)


def check_reserved(macro, technology, findings):
    dbu = macro.dbu
    layer = technology.get(RESERVED_LAYER)
    if layer is None:
        raise ViewError(f"{RESERVED_LAYER} is not in the technology LEF")
    tracks, grid, note = reserved_tracks(macro, layer)
    findings.add(note)
    pitch = round(layer.pitch * dbu)
    indices = [grid.index(track) for track in tracks if track in grid]
    faults = []
    if not tracks:
        faults.append(f"no {RESERVED_LAYER} track is open over the block's full height")
    else:
        steps = sorted({b - a for a, b in zip(tracks, tracks[1:])})
        if len(indices) != len(tracks):
            faults.append(f"{len(tracks) - len(indices)} open tracks lie off the grid")
        if steps and steps != [RESERVED_PERIOD * pitch]:
            faults.append("open tracks are not every third track: steps of "
                          + ", ".join(um(step, dbu) for step in steps[:LISTED]) + " um")
        if indices and (indices[0] >= RESERVED_PERIOD or indices[-1] < len(grid) - RESERVED_PERIOD):
            faults.append(f"open tracks run from grid track {indices[0]} to {indices[-1]} of {len(grid)}, short"
                          " of the edges")
    findings.fail(f"reserved {RESERVED_LAYER} tracks", faults)

    # Each copy's own shapes, and the column's together, over every copy's height
    shapes = [shape for shape in macro.obstructions if shape.layer == RESERVED_LAYER]
    shapes += [shape for pin in macro.pins.values() for shape in pin.shapes if shape.layer == RESERVED_LAYER]
    column_shapes = []
    for copy in range(COPIES):
        column_shapes += [placed(shape.box, macro.copy_origin(copy)) for shape in shapes]
    blocked = merged((box[0], box[2]) for box in column_shapes)
    half = round(layer.width * dbu) // 2
    clearance = half + round(layer.spacing * dbu)
    covered = []
    for track in tracks:
        for low, high in blocked:
            if low < track + clearance and high > track - clearance:
                covered.append(f"{RESERVED_LAYER} track at x {um(track, dbu)} um")
                break
    bottom = macro.copy_origin(COPIES - 1)[1]
    top = macro.copy_origin(0)[1] + macro.height
    for copy in range(COPIES - 1):
        findings.add(f"hop {copy}: {len(tracks) - len(covered)} of {len(tracks)} reserved {RESERVED_LAYER} tracks"
                     f" at the same x in copies {copy} and {copy + 1}")
    findings.add(f"column: {len(tracks) - len(covered)} of {len(tracks)} reserved {RESERVED_LAYER} tracks open from"
                 f" y = {um(bottom, dbu)} to {um(top, dbu)} um, every third of {len(grid)}, first at x ="
                 f" {um(tracks[0], dbu) if tracks else '-'} um")
    findings.fail(f"reserved {RESERVED_LAYER} tracks closed somewhere in the column", covered)
    return tracks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's LEF abstract")
    parser.add_argument("pins", help="the block's pin-order file")
    parser.add_argument("tech_lef", help="the kit's technology LEF")
    parser.add_argument("-o", "--output", required=True, help="section of the array report")
    args = parser.parse_args()

    findings = Findings()
    try:
        macro = read_abstract(args.lef)
        technology = read_technology(args.tech_lef)
        order = read_pin_order(args.pins)
        dbu = macro.dbu
        findings.add(f"abstract {macro.name}: {um(macro.width, dbu)} x {um(macro.height, dbu)} um, copies 0 to"
                     f" {COPIES - 1} from north to south, copy n at y = ({COPIES - 1} - n) x {um(macro.height, dbu)} um,"
                     " all R0 at x = 0")
        check_edges(macro, findings)
        check_twins(macro, findings)
        check_pin_order(macro, order, findings)
        check_supplies(macro, technology, findings)
        check_reserved(macro, technology, findings)
    except (ViewError, OSError, ValueError) as error:
        findings.fail("could not check the pins", [str(error)])

    verdict = "FAIL" if findings.failed else "PASS"
    text = "\n".join(["Pins and tracks", *findings.lines, f"pins: {verdict}"]) + "\n"
    Path(args.output).write_text(text)
    print(text, end="")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
