#!/usr/bin/env python3
"""Deliberate test fault for the column check (make check-array).

Moves the south pin south_data[0] of the LEF abstract east by one track of
its layer, so that it no longer meets north_data[0] of the copy below. The
LEF is edited in place.
"""

import os
import re
import sys
from pathlib import Path

PIN = "south_data[0]"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


def layer_pitch(tech_lef, layer):
    text = Path(tech_lef).read_text()
    block = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.M | re.S)
    pitch = block and re.search(r"^\s*PITCH\s+([\d.]+)", block[1], re.M)
    if not pitch:
        sys.exit(f"{tech_lef}: no pitch for {layer}")
    return float(pitch[1])


def pin_shape(lef, text, name):
    """A pin's block in the LEF text and its one shape: layer, x0, y0, x1, y1."""
    pin = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", text, re.M | re.S)
    if not pin:
        sys.exit(f"{lef}: no pin {name}")
    shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin[1])
    if len(shapes) != 1:
        sys.exit(f"{lef}: {name} has {len(shapes)} shapes, not one")
    return pin, shapes[0]


def main():
    lef = Path(sys.argv[1] if len(sys.argv) > 1 else "views/evd.lef")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    text = lef.read_text()

    pin, (layer, x0, y0, x1, y1) = pin_shape(lef, text, PIN)
    step = layer_pitch(os.path.join(platform, TECH_LEF), layer)

    rect = re.search(r"RECT\s+\S+ \S+ \S+ \S+ ;", pin[1])
    moved = f"RECT  {float(x0) + step:.3f} {y0} {float(x1) + step:.3f} {y1} ;"
    start = pin.start(1) + rect.start()
    lef.write_text(text[:start] + moved + text[pin.start(1) + rect.end():])
    print(f"{lef}: {PIN} moved {step:.3f} um east on {layer}, from x {x0} to {float(x0) + step:.3f} um")


if __name__ == "__main__":
    main()
