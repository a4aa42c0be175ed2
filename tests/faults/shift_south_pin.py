#!/usr/bin/env python3
"""Deliberate test fault for the layout check (make check-layout).

Moves south_valid one routing track east in the final DEF, as a pin
placement that lost the north-south twin rule would. Its north twin stays
where it is, so the two no longer line up.
"""

import re
import sys
from pathlib import Path

DEF = Path("build/layout/evd_final.def")
PIN = "south_valid"


def main():
    # Only a copy's own build may be damaged
    if Path("build").is_symlink():
        sys.exit("build/ is a link to a shared build: plant this fault only in a copy of the project")

    text = DEF.read_text()

    pins = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.S | re.M)
    if not pins:
        sys.exit(f"{DEF} has no PINS section")
    pin = re.search(r"^\s*- " + re.escape(PIN) + r" .*?;", pins[1], re.S | re.M)
    if not pin:
        sys.exit(f"{DEF} has no pin {PIN}")
    layer = re.search(r"\+ LAYER (\S+)", pin[0])
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pin[0])
    if not layer or not place:
        sys.exit(f"{PIN} has no layer or placement")

    # One step of the layer's vertical tracks
    tracks = re.search(r"^TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER " + re.escape(layer[1]) + r" ;$", text, re.M)
    if not tracks:
        sys.exit(f"{DEF} has no X tracks on {layer[1]}")
    step = int(tracks[1])

    old_x = int(place[1])
    start = pins.start(1) + pin.start(0) + place.start(1)
    end = pins.start(1) + pin.start(0) + place.end(1)
    text = text[:start] + str(old_x + step) + text[end:]

    # A new file, so a link to the original build is left alone
    DEF.unlink()
    DEF.write_text(text)
    print(f"{PIN} on {layer[1]} moved from x {old_x} to {old_x + step}")


if __name__ == "__main__":
    main()
