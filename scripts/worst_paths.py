#!/usr/bin/env python3
"""Worst paths of a sign-off timing report, with the part of each path that dominates."""

import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def part_of(instance, cell):
    if instance.startswith("hold"):
        return "hold buffers"
    if instance.startswith(("rebuffer", "split", "wire", "max_", "load_slew")):
        return "repair buffers"
    if cell.startswith("fake"):
        return "memory"
    if instance.startswith(("input", "output")):
        return "port buffers"
    return "logic"


def threshold_of(cell):
    """Threshold flavour of a kit cell, from its name's suffix."""
    if cell.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if cell.endswith("_ASAP7_75t_L"):
        return "LVT"
    if cell.endswith("_ASAP7_75t_R"):
        return "RVT"
    return "macro or port"


def read_paths(path):
    paths = []
    current = None
    in_data = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "parts": {}}
                in_data = False
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            elif "data arrival time" in line:
                current["done"] = "data"
            elif "slack (" in line:
                current["slack_ns"] = float(line.split()[0])
                paths.append(current)
                current = None
            elif current.get("done") != "data":
                match = ROW.match(line)
                if not match:
                    continue
                delay, _, pin, cell = match.groups()
                instance = pin.rsplit("/", 1)[0]
                # the clock path ends at the launching register's clock pin,
                # and an input path starts at its port
                if not in_data:
                    if instance == current["start"] and pin.endswith(("/CLK", "/CLKN")):
                        in_data = True
                        continue
                    if pin == current["start"]:
                        in_data = True
                    else:
                        continue
                current["last_pin"] = pin
                part = part_of(instance, cell)
                if instance == current["start"]:
                    part = "launch (clock to output)"
                current["parts"][part] = current["parts"].get(part, 0.0) + float(delay)
                vt = threshold_of(cell)
                current.setdefault("vt", {}).setdefault(vt, [0, 0.0])
                current["vt"][vt][0] += 1
                current["vt"][vt][1] += float(delay)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup.rpt or hold.rpt of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--group", action="append", help="path groups to keep (default: all)")
    args = parser.parse_args()

    paths = read_paths(args.report)
    if args.group:
        paths = [p for p in paths if p.get("group") in args.group]
    if not paths:
        print(f"FAIL: no path read from {args.report}", file=sys.stderr)
        return 1
    paths.sort(key=lambda p: p["slack_ns"])
    for path in paths[: args.count]:
        parts = path["parts"]
        total = sum(parts.values())
        part, delay = max(parts.items(), key=lambda item: item[1]) if parts else ("none", 0.0)
        end = path["end"]
        if path.get("last_pin", "").startswith(end + "/"):
            end = path["last_pin"]
        print(f"{path['slack_ns'] * 1000:+8.1f} ps  {path['group']:10s} {path['start']} -> {end}")
        print(f"{'':12s}data path {total * 1000:.0f} ps, most in {part} ({delay * 1000:.0f} ps)")
        mix = ", ".join(f"{vt} {count} cells {time * 1000:.0f} ps" for vt, (count, time) in sorted(path.get("vt", {}).items()))
        print(f"{'':12s}threshold mix: {mix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
