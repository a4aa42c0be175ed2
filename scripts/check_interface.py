#!/usr/bin/env python3
"""Committed views against release 1.0's interface: size, pins, supply pins, open M7 tracks and pin order."""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "array"))
from abstract import ViewError, lef_statements, read_abstract  # noqa: E402
from check_pins import RESERVED_LAYER, open_channels  # noqa: E402

HEADER_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE")
ORDER_COLUMNS = ("pin", "direction", "edge", "order", "offset", "layer", "width", "depth")
FIELDS = {"macro": 0, "size": 3, "obstruction": 0, "pin": 9, "open": 6, "order": 1 + len(ORDER_COLUMNS)}
LISTED = 10


def number(text):
    """Microns as a plain string, so 1.040 and 1.04 compare equal."""
    value = f"{float(text):.6f}".rstrip("0").rstrip(".")
    return "0" if value == "-0" else value


def um(value, dbu):
    return number(value / dbu)


def header_records(text):
    """Statements of the macro ahead of its first pin, and the reserved layer's obstruction rules."""
    records = []
    section = None
    for words in lef_statements(text):
        head = words[0]
        if head == "MACRO":
            section = "macro"
        elif section == "macro" and head in HEADER_STATEMENTS:
            records.append(("macro", head.lower(), *words[1:-1]))
        elif section == "macro" and head == "PIN":
            section = "pins"
        elif head == "OBS":
            section = "obs"
        elif section == "obs" and head == "LAYER" and words[1] == RESERVED_LAYER:
            rules = [word for word in words[2:] if word != ";"]
            records.append(("obstruction", RESERVED_LAYER, *(rules or ["none"])))
        elif section == "obs" and head == "END":
            section = None
    return records


def channel_runs(channels):
    """Open channels as runs of equal width at a constant step: (first x0, first x1, step, count)."""
    runs = []
    for low, high in channels:
        if runs:
            first_low, first_high, step, count = runs[-1]
            last_low = first_low + step * (count - 1)
            if high - low == first_high - first_low and (count == 1 or low - last_low == step):
                runs[-1] = (first_low, first_high, low - first_low if count == 1 else step, count + 1)
                continue
        runs.append((low, high, 0, 1))
    return runs


def read_order(text, source):
    rows = []
    header = False
    for line_number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if not header:
            if tuple(words) != ORDER_COLUMNS:
                raise ViewError(f"{source}:{line_number}: expected the column heads {' '.join(ORDER_COLUMNS)}")
            header = True
            continue
        if len(words) != len(ORDER_COLUMNS):
            raise ViewError(f"{source}:{line_number}: unread line: {line}")
        name, direction, edge, order, offset, layer, width, depth = words
        rows.append((name, direction, edge, str(int(order)), number(offset), layer, number(width), number(depth)))
    if not rows:
        raise ViewError(f"{source}: no pin table")
    return rows


def interface_records(lef, pins):
    """The interface as records of words, in the order the reference file holds them."""
    macro = read_abstract(lef)
    dbu = macro.dbu
    records = [("macro", "name", macro.name), ("size", um(macro.width, dbu), um(macro.height, dbu))]
    records += header_records(Path(lef).read_text())

    for name, pin in macro.pins.items():
        if not pin.shapes:
            raise ViewError(f"{lef}: pin {name} has no shape")
        for shape in sorted(pin.shapes, key=lambda shape: (shape.layer, shape.box)):
            records.append(("pin", name, pin.direction or "none", pin.use, shape.layer,
                            *(um(value, dbu) for value in shape.box)))

    shapes = [shape for shape in macro.obstructions if shape.layer == RESERVED_LAYER]
    shapes += [shape for pin in macro.pins.values() for shape in pin.shapes if shape.layer == RESERVED_LAYER]
    if not shapes:
        raise ViewError(f"{lef}: no {RESERVED_LAYER} obstruction")
    for low, high, step, count in channel_runs(open_channels(shapes, macro.width)):
        records.append(("open", RESERVED_LAYER, um(low, dbu), um(high, dbu), um(step, dbu), str(count)))

    if not Path(pins).is_file():
        raise ViewError(f"{pins}: missing")
    records += [("order", *row) for row in read_order(Path(pins).read_text(), pins)]
    return records


def write_reference(commit, lef, pins, reference):
    with tempfile.TemporaryDirectory() as folder:
        copies = []
        for path in (lef, pins):
            result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
            if result.returncode:
                raise ViewError(f"git show {commit}:{path}: {result.stderr.strip()}")
            copy = Path(folder) / Path(path).name
            copy.write_text(result.stdout)
            copies.append(copy)
        records = interface_records(*copies)

    lines = [f"# generated by python3 scripts/check_interface.py --write-reference {commit} {lef} {pins} {reference},"
             f" from release 1.0's views of commit {commit}",
             "# records: macro, size (um), pin name direction use layer x0 y0 x1 y1 (um),"
             f" obstruction rules and open channels of {RESERVED_LAYER} (x0 x1 step count, um),"
             " order (the pin-order file's rows)"]
    lines += [" ".join(record) for record in records]
    Path(reference).parent.mkdir(parents=True, exist_ok=True)
    Path(reference).write_text("\n".join(lines) + "\n")
    return records


def read_reference(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    records = [tuple(line.split()) for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    for record in records:
        if record[0] not in FIELDS or (FIELDS[record[0]] and len(record) != FIELDS[record[0]]):
            raise ViewError(f"{path}: unread record: {' '.join(record)}")
    kinds = {record[0] for record in records}
    missing = [kind for kind in ("macro", "size", "pin", "open", "order") if kind not in kinds]
    if missing:
        raise ViewError(f"{path}: no {', '.join(missing)} records")
    return records


def expanded_channels(records):
    """Open channels as (x0, x1) in nanometres."""
    channels = []
    for _, _, low, high, step, count in (record for record in records if record[0] == "open"):
        low, high, step = (round(float(value) * 1000) for value in (low, high, step))
        channels += [(low + index * step, high + index * step) for index in range(int(count))]
    return channels


def pin_table(records):
    pins = {}
    for _, name, direction, use, layer, *box in (record for record in records if record[0] == "pin"):
        entry = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
        entry["shapes"].append((layer, *(float(value) for value in box)))
    return pins


def describe_shape(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} {number(x0)} {number(y0)} {number(x1)} {number(y1)}"


def pin_differences(now, then):
    found = []
    for name in then:
        if name not in now:
            found.append(f"pin {name} is missing")
    for name in now:
        if name not in then:
            found.append(f"pin {name} is new")
    for name in (name for name in then if name in now):
        old, new = then[name], now[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                found.append(f"pin {name}: {key} {new[key]}, was {old[key]}")
        if old["shapes"] == new["shapes"]:
            continue
        if len(old["shapes"]) == len(new["shapes"]) == 1:
            (old_layer, *old_box), (new_layer, *new_box) = old["shapes"][0], new["shapes"][0]
            same_size = (old_box[2] - old_box[0], old_box[3] - old_box[1]) == (new_box[2] - new_box[0],
                                                                              new_box[3] - new_box[1])
            if old_layer == new_layer and same_size:
                dx, dy = new_box[0] - old_box[0], new_box[1] - old_box[1]
                moves = [f"{number(abs(dx))} um {'east' if dx > 0 else 'west'}"] if dx else []
                moves += [f"{number(abs(dy))} um {'north' if dy > 0 else 'south'}"] if dy else []
                found.append(f"pin {name} moved {' and '.join(moves)} on {new_layer}")
                continue
        gone = [describe_shape(shape) for shape in old["shapes"] if shape not in new["shapes"]]
        added = [describe_shape(shape) for shape in new["shapes"] if shape not in old["shapes"]]
        found.append(f"pin {name}: shapes {', '.join(added) or 'none'} in place of {', '.join(gone) or 'none'}")
    return found


def order_differences(now, then):
    found = []
    then_rows = {row[1]: (index, row) for index, row in enumerate(then)}
    now_rows = {row[1]: (index, row) for index, row in enumerate(now)}
    for name, (index, row) in then_rows.items():
        if name not in now_rows:
            found.append(f"pin order: {name} is missing")
            continue
        new_index, new_row = now_rows[name]
        changed = [f"{column} {new} (was {old})" for column, old, new in zip(ORDER_COLUMNS[1:], row[2:], new_row[2:])
                   if old != new]
        if changed:
            found.append(f"pin order: {name}: {', '.join(changed)}")
        elif new_index != index:
            found.append(f"pin order: {name} is row {new_index + 1}, was row {index + 1}")
    found += [f"pin order: {name} is new" for name in now_rows if name not in then_rows]
    return found


def compare(now, then):
    found = []
    for kind in ("macro", "size", "obstruction"):
        old = sorted(record for record in then if record[0] == kind)
        new = sorted(record for record in now if record[0] == kind)
        if old != new:
            found.append(f"{kind}: {'; '.join(' '.join(record[1:]) for record in new) or 'none'},"
                         f" was {'; '.join(' '.join(record[1:]) for record in old) or 'none'}")

    found += pin_differences(pin_table(now), pin_table(then))

    old_channels, new_channels = expanded_channels(then), expanded_channels(now)
    if old_channels != new_channels:
        closed = [channel for channel in old_channels if channel not in new_channels]
        opened = [channel for channel in new_channels if channel not in old_channels]
        text = f"{RESERVED_LAYER} open tracks: {len(new_channels)}, was {len(old_channels)}"
        if closed:
            text += f"; closed {len(closed)}, first at x {number(closed[0][0] / 1000)}-{number(closed[0][1] / 1000)} um"
        if opened:
            text += f"; opened {len(opened)}, first at x {number(opened[0][0] / 1000)}-{number(opened[0][1] / 1000)} um"
        found.append(text)

    found += order_differences([record for record in now if record[0] == "order"],
                               [record for record in then if record[0] == "order"])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's LEF abstract")
    parser.add_argument("pins", help="the block's pin-order file")
    parser.add_argument("reference", help="release 1.0's interface")
    parser.add_argument("--write-reference", metavar="COMMIT",
                        help="write the reference from the LEF and pin-order file of this commit instead of checking")
    args = parser.parse_args()

    try:
        if args.write_reference:
            records = write_reference(args.write_reference, args.lef, args.pins, args.reference)
            print(f"{args.reference}: {len(records)} records from {args.lef} and {args.pins}"
                  f" of commit {args.write_reference}")
            return 0
        then = read_reference(args.reference)
        now = [tuple(" ".join(record).split()) for record in interface_records(args.lef, args.pins)]
        found = compare(now, then)
    except (ViewError, OSError, ValueError) as error:
        print(f"INTERFACE FAIL: cannot read the views or the reference: {error}")
        return 1

    for line in found[:LISTED]:
        print(f"  {line}")
    if len(found) > LISTED:
        print(f"  ... and {len(found) - LISTED} more")
    if found:
        more = f" (and {len(found) - 1} more)" if len(found) > 1 else ""
        print(f"INTERFACE FAIL: {found[0]}{more}")
        return 1

    pins = pin_table(now)
    supplies = sum(len(pin["shapes"]) for pin in pins.values() if pin["use"] in ("POWER", "GROUND"))
    size = next(record for record in now if record[0] == "size")
    print(f"INTERFACE PASS: {args.lef} and {args.pins} match release 1.0: {size[1]} x {size[2]} um,"
          f" {len(pins)} pins with {supplies} supply shapes, {len(expanded_channels(now))} open"
          f" {RESERVED_LAYER} tracks, {sum(1 for record in now if record[0] == 'order')} rows of pin order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
