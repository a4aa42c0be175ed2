#!/usr/bin/env python3
"""Deliberate test fault for the gated memory clock check (make check-gated-clocks).

Ties high the enable of the clock gate in front of u_eigbank1's clock pin in
the ECO's routed netlist, as a gate on the wrong net would be. The memory
still works on its own ce_in, but its clock pin toggles in every cycle.
"""

import re
import sys
from pathlib import Path

# The ECO's routed netlist: release 1.3's, or a grade's when named
NETLIST = Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco/layout/evd_final.v")
MACRO = "u_eigbank1.u_macro"
CLOCK_PIN = "clk"

# Cell, name and connections of an instance. An escaped name ends in a space.
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)

# Cells that pass the clock from A to Y
PASSING = re.compile(r"(BUF|HB|CKBUF|INV|CKINV)\w*_ASAP7_75t_\w+")
GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+")


def instances(text):
    for match in INSTANCE.finditer(text):
        name = match[2].strip().lstrip("\\")
        pins = {pin[1]: (pin[2], match.start(3) + pin.start(2), match.start(3) + pin.end(2))
                for pin in CONNECTION.finditer(match[3])}
        yield match[1], name, pins


def main():
    # Only a copy's own build may be damaged
    if Path("build").is_symlink():
        sys.exit("build/ is a link to a shared build: plant this fault only in a copy of the project")

    text = NETLIST.read_text()
    drivers = {}
    clock = None
    for cell, name, pins in instances(text):
        if name == MACRO:
            clock = pins.get(CLOCK_PIN, (None,))[0]
        elif GATE.fullmatch(cell) and "GCLK" in pins:
            drivers[pins["GCLK"][0]] = (cell, name, pins)
        elif PASSING.fullmatch(cell) and "Y" in pins:
            drivers[pins["Y"][0]] = (cell, name, pins)
    if clock is None:
        sys.exit(f"no instance {MACRO} with a {CLOCK_PIN} pin in {NETLIST}")

    # Back from the clock pin through buffers to the gate
    net = clock
    for _ in range(20):
        if net not in drivers:
            sys.exit(f"{MACRO}/{CLOCK_PIN}: net {net} has no clock gate or buffer as its driver in {NETLIST}")
        cell, name, pins = drivers[net]
        if GATE.fullmatch(cell):
            break
        net = pins["A"][0]
    else:
        sys.exit(f"{MACRO}/{CLOCK_PIN}: no clock gate within 20 cells")
    if "ENA" not in pins:
        sys.exit(f"{name} ({cell}) has no ENA connection")
    enable, start, end = pins["ENA"]
    text = text[:start] + "1'b1" + text[end:]

    # A new file, so a link to the original build is left alone
    NETLIST.unlink()
    NETLIST.write_text(text)
    print(f"{MACRO}/{CLOCK_PIN} behind {name} ({cell}): ENA {enable} -> 1'b1")


if __name__ == "__main__":
    main()
