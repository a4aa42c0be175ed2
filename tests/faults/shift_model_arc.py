#!/usr/bin/env python3
"""Deliberate test fault for the model check (make check-models).

Adds 20 ps to the ce_valid hold arc of the typical-corner Liberty model, as a
margin added by hand to a hand-off view would. The routed block's own hold
time at ce_valid stays as it was.
"""

import re
import sys
from pathlib import Path

MODEL = Path("build/views/work/evd_TT.lib")
PIN = "ce_valid"
TIMING_TYPE = "hold_rising"
SHIFT_PS = 20.0
TIME_UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"{MODEL}: group at offset {start} is not closed")


def main():
    # Only a copy's own build may be damaged
    if Path("build").is_symlink():
        sys.exit("build/ is a link to a shared build: plant this fault only in a copy of the project")

    text = MODEL.read_text()
    unit = re.search(r'time_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not unit or unit[1].lower() not in TIME_UNITS_PS:
        sys.exit(f"{MODEL}: time unit not read")
    shift = SHIFT_PS / TIME_UNITS_PS[unit[1].lower()]

    pin = re.search(r'pin\s*\(\s*"?' + re.escape(PIN) + r'"?\s*\)\s*\{', text)
    if not pin:
        sys.exit(f"{MODEL}: no pin {PIN}")
    pin_end = group_end(text, pin.start())

    # The pin's arc of that timing type, and the values of its tables
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + timing.start()
        end = group_end(text, start)
        if re.search(r"timing_type\s*:\s*" + TIMING_TYPE + r"\s*;", text[start:end]):
            break
    else:
        sys.exit(f"{MODEL}: {PIN} has no {TIMING_TYPE} arc")

    def shifted(values):
        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                      lambda number: f"{float(number[0]) + shift:.6g}", values[0])

    arc, tables = re.subn(r'values\s*\((?:[^()"]|"[^"]*")*\)', shifted, text[start:end])
    if tables == 0:
        sys.exit(f"{MODEL}: the {PIN} {TIMING_TYPE} arc has no tables")

    # A new file, so a link to the original build is left alone
    MODEL.unlink()
    MODEL.write_text(text[:start] + arc + text[end:])
    print(f"{MODEL}: {PIN} {TIMING_TYPE}, {tables} tables moved by {SHIFT_PS:+g} ps")


if __name__ == "__main__":
    main()
