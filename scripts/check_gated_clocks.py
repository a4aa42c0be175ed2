#!/usr/bin/env python3
"""Verdict of the gated memory clock check, from the log of the bench's run with the monitor."""

import argparse
import os
import re
import sys

# Memory clock pins and their enables
PINS = [
    ("u_inbuf0.u_macro/clk", "ce_in"),
    ("u_inbuf1.u_macro/clk", "ce_in"),
    ("u_covbank0.u_macro/clk", "ce_in"),
    ("u_covbank1.u_macro/clk", "ce_in"),
    ("u_covbank2.u_macro/clk", "ce_in"),
    ("u_covbank3.u_macro/clk", "ce_in"),
    ("u_covbank4.u_macro/clk", "ce_in"),
    ("u_eigbank0.u_macro/clk", "ce_in"),
    ("u_eigbank1.u_macro/clk", "ce_in"),
    ("u_scratch.u_macro/rclk", "ren_in"),
    ("u_scratch.u_macro/wclk", "wen_in"),
]

FIELDS = ["startup", "cycles", "enabled", "unknown", "toggles", "wrong", "low_toggling", "high_missing"]
PIN_LINE = re.compile(r"GATED_PIN (\S+) enable=(\S+) " + " ".join(r"%s=(\d+)" % f for f in FIELDS))
WRONG_LINE = re.compile(r"GATED_WRONG (\S+) (.*)")
VERDICT = re.compile(r"BENCH (PASS|FAIL)\b.*")
HEADER = re.compile(r"test (\S+), seed \d+, core_clk [\d.]+ ns")
PROBE = re.compile(r'gated_clocks_probe\s*#\(\s*\.PIN\("([^"]+)"\)')


def probe_lines(monitor):
    """First and last line of each probe's instance in the monitor's source, by pin."""
    spans = {}
    if not monitor or not os.path.isfile(monitor):
        return spans
    with open(monitor) as source:
        lines = source.read().splitlines()
    current = None
    for number, line in enumerate(lines, 1):
        probe = PROBE.search(line)
        if probe:
            current = probe.group(1)
            spans[current] = [number, number]
        elif current:
            spans[current][1] = number
            if line.strip() == ");":
                current = None
    return spans


def read_log(path, error):
    pins = {}
    duplicates = []
    wrong = {}
    verdict = None
    test = None
    errors = []
    tail = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            tail = (tail + [line])[-5:]
            pin = PIN_LINE.fullmatch(line)
            if pin:
                name = pin.group(1)
                if name in pins:
                    duplicates.append(name)
                pins[name] = dict(enable=pin.group(2), **{f: int(v) for f, v in zip(FIELDS, pin.groups()[2:])})
                continue
            shown = WRONG_LINE.fullmatch(line)
            if shown:
                wrong.setdefault(shown.group(1), []).append(shown.group(2))
                continue
            if VERDICT.fullmatch(line):
                verdict = line
                continue
            header = HEADER.fullmatch(line)
            if header:
                test = header.group(1)
                continue
            if error and error.match(line):
                errors.append(line)
    return pins, duplicates, wrong, verdict, test, errors, tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the simulation")
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    parser.add_argument("--timeout", type=int, default=0, help="the time-out of the simulation, in seconds")
    parser.add_argument("--monitor", help="the monitor's source, to name a pin that the build missed")
    parser.add_argument("--test", default="workload", help="the bench's run that was simulated")
    parser.add_argument("--sim-error", default="",
                        help="pattern of the simulator's error lines, with groups file and line")
    args = parser.parse_args()

    failures = []
    if not os.path.isfile(args.log):
        print("GATED CLOCKS FAIL: %s is missing" % args.log)
        return 1
    error = re.compile(args.sim_error) if args.sim_error else None
    pins, duplicates, wrong, verdict, test, errors, tail = read_log(args.log, error)

    # Pins missing from the netlist
    spans = probe_lines(args.monitor)
    missing = []
    for line in errors:
        where = error.match(line)
        if not where or not where["file"]:
            continue
        if os.path.basename(where["file"]) != os.path.basename(args.monitor or ""):
            continue
        for name, (first, last) in spans.items():
            if first <= int(where["line"]) <= last and name not in missing:
                missing.append(name)
    for name in missing:
        enable = dict(PINS).get(name, "its enable")
        failures.append("%s or its enable %s is not in the netlist" % (name, enable))

    if args.status == 124 and args.timeout:
        failures.append("the simulation timed out after %d s" % args.timeout)
    elif args.status != 0:
        failures.append("the simulation ended with status %d" % args.status)
        for line in errors[:5] or tail:
            print("  " + line)
    if test is None:
        failures.append("the bench did not start its run")
    elif test != args.test:
        failures.append("the bench ran test %s, not %s" % (test, args.test))
    if verdict is None:
        failures.append("the bench gave no verdict")
    elif verdict != "BENCH PASS":
        failures.append("the bench ends in %s" % verdict)

    if not pins:
        failures.append("no pin was judged")

    # Table
    print("%-24s %-7s %8s %8s %7s %8s %6s" % ("pin", "enable", "cycles", "enabled", "duty %", "toggles", "wrong"))
    for name, enable in PINS:
        pin = pins.get(name)
        if pin is None:
            print("%-24s %-7s %8s" % (name, enable, "not judged"))
            if name not in missing and pins:
                failures.append("%s was not judged" % name)
            continue
        duty = 100.0 * pin["enabled"] / pin["cycles"] if pin["cycles"] else 0.0
        print("%-24s %-7s %8d %8d %7.2f %8d %6d" % (name, pin["enable"], pin["cycles"], pin["enabled"], duty,
                                                   pin["toggles"], pin["wrong"]))
    print("(cycles from the first with a known enable; before it: %s)" %
          ", ".join(sorted({str(pin["startup"]) for pin in pins.values()})) if pins else "(no pin judged)")

    for name, enable in PINS:
        pin = pins.get(name)
        if pin is None:
            continue
        if pin["enable"] != enable:
            failures.append("%s is judged against %s, not %s" % (name, pin["enable"], enable))
        if pin["cycles"] == 0:
            failures.append("%s has no cycle with a known %s" % (name, enable))
        if pin["low_toggling"]:
            failures.append("%s toggles with %s low" % (name, enable))
        if pin["high_missing"]:
            failures.append("%s does not toggle twice with %s high" % (name, enable))
        if pin["unknown"]:
            failures.append("%s has %s unknown" % (name, enable))
        if pin["wrong"]:
            print("%s: %d wrong cycles, %d toggling with %s low, %d without two toggles with it high, "
                  "%d with it unknown; the first:" % (name, pin["wrong"], pin["low_toggling"], enable,
                                                      pin["high_missing"], pin["unknown"]))
            for shown in wrong.get(name, []):
                print("    " + shown)
    for name in sorted(set(pins) - set(dict(PINS))):
        failures.append("the monitor judged %s, which is not a memory clock pin" % name)
    for name in sorted(set(duplicates)):
        failures.append("%s was judged twice" % name)

    if failures:
        print("GATED CLOCKS FAIL: " + "; ".join(failures))
        return 1
    print("GATED CLOCKS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # any other outcome is a failure too
        print("GATED CLOCKS FAIL: the verdict script stopped: %s" % error)
        sys.exit(1)
