#!/usr/bin/env python3
"""Timing and routing sections of the column's array report, and its verdict."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COPIES = 4
HOPS = COPIES - 1
CHECKS = [(direction, check) for direction in ("south", "north") for check in ("setup", "hold")]
CLOCK = "core_clk"


def write_section(path, title, lines, name, failed):
    verdict = "FAIL" if failed else "PASS"
    text = "\n".join([title, *lines, f"{name}: {verdict}"]) + "\n"
    Path(path).write_text(text)
    print(text, end="")
    return 1 if failed else 0


def read_slacks(path):
    """{(hop, direction, check): (slack, reached, pins, launch, capture, start, end)}, the period and unread lines."""
    found = {}
    faults = []
    period = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[:2] == ["period", CLOCK] and len(words) == 3:
            period = float(words[2])
            continue
        try:
            key = (int(words[0]), words[1], words[2])
            if words[3] == "none":
                found[key] = None
                continue
            if len(words) != 10:
                raise ValueError
            found[key] = (float(words[3]), int(words[4]), int(words[5]), *words[6:10])
        except (IndexError, ValueError):
            faults.append(f"{path}:{number}: unread line: {line}")
    if period is None:
        faults.append(f"{path}: no {CLOCK} period")
    return found, period, faults


GRADE_PERIOD = re.compile(r"^\s*set\s+core_period\s+(\d+(?:\.\d+)?)\s*$", re.M)


def grade_period(path, faults):
    """The core period that a grade's file or a bound SDC sets, in ps."""
    if not Path(path).is_file():
        faults.append(f"{path} is missing")
        return None
    found = GRADE_PERIOD.findall(Path(path).read_text())
    if len(found) != 1:
        faults.append(f"{path}: {len(found)} 'set core_period' lines, not one")
        return None
    return float(found[0])


def timing(args):
    lines = []
    faults = []
    period = None
    if args.status != 0:
        faults.append(f"the timing run ended with status {args.status}, see {args.log}")
    log = Path(args.log)
    if log.is_file():
        for line in log.read_text().splitlines():
            if re.search(r"\[(WARNING|ERROR)|^Error|^Warning", line):
                faults.append(f"{log.name}: {line.strip()}")
    else:
        faults.append(f"{args.log} is missing")
    found = {}
    if Path(args.slacks).is_file():
        found, period, unread = read_slacks(args.slacks)
        faults += unread
    else:
        faults.append(f"{args.slacks} is missing")

    lines.append("Slack in ps. Words go south from copy n to copy n+1 and ready goes back north. The last two")
    lines.append("columns give how much later or earlier core_clk may reach copy n+1 than copy n.")
    header = f"{'hop':<8} {'words setup':>12} {'words hold':>11} {'ready setup':>12} {'ready hold':>11} {'later':>7} {'earlier':>8}"
    lines += [header, "-" * len(header)]
    failing = []
    windows = []
    for hop in range(HOPS):
        slacks = {}
        for direction, check in CHECKS:
            key = (hop, direction, check)
            entry = found.get(key, "missing")
            if entry == "missing":
                if found:
                    faults.append(f"hop {hop}: no {check} result for the {direction} paths")
                continue
            if entry is None:
                faults.append(f"hop {hop}: no timed {check} path {direction}")
                continue
            slack, reached, pins, launch, capture, start, end = entry
            if reached != pins:
                faults.append(f"hop {hop}: {check} reaches {reached} of {pins} {direction} inputs")
            if launch != CLOCK or capture != CLOCK:
                faults.append(f"hop {hop}: {direction} {check} path timed from {launch} to {capture}")
            if slack < 0:
                failing.append(f"hop {hop}: {direction} {check} slack {slack:.2f} ps, {start} to {end}")
            slacks[(direction, check)] = slack
        if len(slacks) != len(CHECKS):
            lines.append(f"{hop} ({hop}-{hop + 1})  incomplete")
            continue
        # Copy n+1 late by d: words gain d of setup and lose d of hold, ready the other way round
        later = min(slacks[("south", "hold")], slacks[("north", "setup")])
        earlier = min(slacks[("south", "setup")], slacks[("north", "hold")])
        windows.append(min(later, earlier))
        lines.append(f"{f'{hop} ({hop}-{hop + 1})':<8} {slacks[('south', 'setup')]:>12.2f} {slacks[('south', 'hold')]:>11.2f}"
                     f" {slacks[('north', 'setup')]:>12.2f} {slacks[('north', 'hold')]:>11.2f} {later:>7.2f}"
                     f" {earlier:>8.2f}")
    for key in sorted(found):
        if key[0] not in range(HOPS) or key[1:] not in CHECKS:
            faults.append(f"unexpected result {' '.join(map(str, key))}")
    if windows and len(windows) == HOPS:
        if min(windows) >= 0:
            lines.append(f"skew between neighbouring copies that every hop takes at {args.corner}: {min(windows):.1f} ps"
                         " either way")
        else:
            lines.append(f"at {args.corner} a hop fails with no skew at all")
    for direction, check in CHECKS:
        entries = [entry for key, entry in found.items() if key[1:] == (direction, check) and entry]
        if entries:
            slack, _, _, _, _, start, end = min(entries)
            lines.append(f"worst {'words' if direction == 'south' else 'ready'} {check}: {slack:.2f} ps, {start} to {end}")
    # The views are the grade's own: their bound SDC carries the period
    # that the column runs at
    grade = grade_period(args.grade_sdc, faults)
    views = grade_period(args.views_sdc, faults)
    if grade is not None and views is not None and abs(grade - views) > 0.5:
        faults.append(f"the views are of the {views:.0f} ps grade ({args.views_sdc}), the column runs at {grade:.0f} ps")
    if grade is not None and period is not None and abs(grade - period) > 0.5:
        faults.append(f"{CLOCK} was timed at {period:.0f} ps, not at the grade's {grade:.0f} ps")
    for fault in failing:
        lines.append(f"FAIL {fault}")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    title = (f"Chain timing at {args.corner} ({Path(args.lib).name}), {CLOCK} "
             f"{'unknown' if period is None else f'{period:.0f} ps'}, no skew between the copies")
    return write_section(args.output, title, lines, f"timing {args.corner}", bool(failing or faults))


def read_drc(path):
    """Violations of the router's report as (type, layer, sources, box), and unread lines."""
    violations = []
    unread = []
    kind = sources = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if match := re.fullmatch(r"violation type: (.+)", line):
            kind, sources = match[1], ""
        elif (match := re.fullmatch(r"srcs:(.*)", line)) and kind:
            sources = match[1].strip()
        elif (match := re.fullmatch(r"bbox = (\(.*\) - \(.*\)) on Layer (\S+)", line)) and kind:
            violations.append((kind, match[2], sources, match[1]))
            kind = None
        else:
            unread.append(f"{path}:{number}: unread line: {line}")
    return violations, unread


def read_router_log(path, faults):
    """The router's log and the violation count it printed last; faults for what is missing."""
    log = Path(path)
    if not log.is_file():
        faults.append(f"{path} is missing")
        return "", None
    text = log.read_text()
    for line in text.splitlines():
        if re.search(r"\[ERROR|^Error", line):
            faults.append(f"{log.name}: {line.strip()}")
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        faults.append(f"{log.name}: the router printed no violation count")
        return text, None
    return text, int(counts[-1])


def read_violations(path, told, faults, lines):
    """The router's violation report, held to the log's count and summed up in lines."""
    violations = []
    if Path(path).is_file():
        violations, unread = read_drc(path)
        faults += unread
        if told is not None and told != len(violations):
            faults.append(f"the router's log tells {told} violations and its report holds {len(violations)}")
    else:
        faults.append(f"{path} is missing")
    lines.append(f"detailed route: {len(violations)} violations in the router's report,"
                 f" {'none' if told is None else told} in its log")
    for (kind, layer), count in Counter((kind, layer) for kind, layer, _, _ in violations).most_common():
        lines.append(f"  {count} {kind} on {layer}")
    for kind, layer, sources, box in violations[:3]:
        lines.append(f"  for example {kind} on {layer} at {box} um, {sources}")
    return violations


def routed_wires(def_path):
    """{net: (wire segments as (layer, x0, y0, x1, y1), count of other route parts such as vias)} of the routed DEF."""
    text = Path(def_path).read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_path}: no NETS section")
    nets = {}
    for entry in re.split(r"^\s*- ", section[1], flags=re.M)[1:]:
        name = entry.split()[0]
        segments = []
        others = 0
        for part in re.split(r"\b(?:ROUTED|NEW)\s+", entry)[1:]:
            part = re.split(r"\s\+\s|;", part)[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
            words = re.sub(r"\([^)]*\)", " ", part).split()
            if len(points) == 2 and len(words) == 1:
                (x0, y0), (x1, y1) = points
                x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                segments.append((words[0], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                others += 1
        nets[name] = (segments, others)
    return nets


def route(args):
    title = "Carrier bus over the column"
    lines = []
    faults = []
    if args.status != 0:
        faults.append(f"the routing run ended with status {args.status}, see {args.log}")

    tracks = {}
    height = depth = 0
    if Path(args.tracks).is_file():
        for line in Path(args.tracks).read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            name, x, height, depth = line.split()
            tracks[name] = int(x)
        height, depth = int(height), int(depth)
    else:
        faults.append(f"{args.tracks} is missing")
    lines.append(f"{len(tracks)} nets, one per reserved M7 track, each from a pin on the column's north edge to one on"
                 " its south edge")

    text, told = read_router_log(args.log, faults)
    if re.search(r"^\[WARNING GRT-0115\].*$", text, re.M):
        lines.append("global route: congestion accepted, as the global router counts the M7 obstructions"
                     " over whole gcells")
    violations = read_violations(args.drc, told, faults, lines)

    on_track = 0
    astray = []
    if Path(args.routed_def).is_file() and tracks and height:
        try:
            nets = routed_wires(args.routed_def)
        except ValueError as error:
            nets = {}
            faults.append(str(error))
        for name, x in tracks.items():
            segments, others = nets.get(name, ([], 0))
            spans = sorted((y0, y1) for layer, x0, y0, x1, y1 in segments if layer == "M7" and x0 == x1 == x)
            reach = spans[0][1] if spans else 0
            for low, high in spans[1:]:
                if low > reach:
                    break
                reach = max(reach, high)
            # Wires end inside the edge pins, one pitch deep
            whole = bool(spans) and spans[0][0] <= depth and reach >= height - depth
            if whole and len(spans) == len(segments) and not others:
                on_track += 1
            else:
                astray.append(name)
    elif not Path(args.routed_def).is_file():
        faults.append(f"{args.routed_def} is missing")
    lines.append(f"nets routed straight along their own track from edge to edge: {on_track} of {len(tracks)}")
    if astray:
        faults.append(f"{len(astray)} nets leave their track or stop short, first {', '.join(astray[:4])}")
    if violations:
        faults.append(f"{len(violations)} routing violations")
    if not tracks:
        faults.append("no bus nets to route")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    return write_section(args.output, title, lines, "route", bool(faults))


def summary(args):
    verdicts = []
    texts = []
    for name, path in zip(args.names, args.sections):
        path = Path(path)
        text = path.read_text() if path.is_file() else ""
        last = text.strip().splitlines()[-1] if text.strip() else ""
        match = re.fullmatch(re.escape(name) + r": (PASS|FAIL)", last)
        if match:
            verdicts.append((name, match[1], ""))
            texts.append(text)
        else:
            verdicts.append((name, "FAIL", " (no verdict: the step did not run to its end)"))
            texts.append(f"{name}: FAIL, no section written\n")
    passed = all(verdict == "PASS" for _, verdict, _ in verdicts)
    tail = [f"{name}: {verdict}{note}" for name, verdict, note in verdicts]
    tail.append(f"ARRAY {'PASS' if passed else 'FAIL'}")
    report = "\n".join(texts) + "\n" + "\n".join(tail) + "\n"
    Path(args.output).write_text("# generated by scripts/array/array_report.py, make check-array\n" + report)
    print(f"\n{args.output}:")
    print("\n".join(tail))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    timed = commands.add_parser("timing", help="timing section of one corner")
    timed.add_argument("corner")
    timed.add_argument("lib")
    timed.add_argument("slacks")
    timed.add_argument("log")
    timed.add_argument("--status", type=int, default=0, help="exit status of the timing run")
    timed.add_argument("--grade-sdc", required=True, help="the grade's period file")
    timed.add_argument("--views-sdc", required=True, help="the views' bound functional SDC")
    timed.add_argument("-o", "--output", required=True)

    routed = commands.add_parser("route", help="routing section")
    routed.add_argument("tracks")
    routed.add_argument("drc")
    routed.add_argument("routed_def")
    routed.add_argument("log")
    routed.add_argument("--status", type=int, default=0, help="exit status of the routing run")
    routed.add_argument("-o", "--output", required=True)

    summed = commands.add_parser("summary", help="array report and verdict")
    summed.add_argument("-o", "--output", required=True)
    summed.add_argument("--names", nargs="+", required=True)
    summed.add_argument("--sections", nargs="+", required=True)

    args = parser.parse_args()
    if args.command == "summary" and len(args.names) != len(args.sections):
        parser.error("--names and --sections differ in length")
    return {"timing": timing, "route": route, "summary": summary}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
