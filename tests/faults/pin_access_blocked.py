#!/usr/bin/env python3
"""Deliberate test fault for the pin access check (make check-pin-access).

Draws an obstruction over the west pin ce_data[0] of the LEF abstract, on
the pin's own layer and as wide as the pin, from the pin's inner end to two
M4 tracks past the block's west edge. A top wire can then reach the pin on
its layer only through the obstruction. The LEF is edited in place.
"""

import re
import sys
from pathlib import Path

from array_pin_moved import pin_shape

PIN = "ce_data[0]"
BEYOND = 0.096


def main():
    lef = Path(sys.argv[1] if len(sys.argv) > 1 else "views/evd.lef")
    text = lef.read_text()

    layer, x0, y0, x1, y1 = pin_shape(lef, text, PIN)[1]
    if float(x0) != 0:
        sys.exit(f"{lef}: {PIN} does not start at the west edge")

    obstruction = re.search(r"^  OBS\n", text, re.M)
    if not obstruction:
        sys.exit(f"{lef}: no OBS section")
    drawn = f"    LAYER {layer} ;\n     RECT  {-BEYOND:.3f} {y0} {x1} {y1} ;\n"
    lef.write_text(text[:obstruction.end()] + drawn + text[obstruction.end():])
    print(f"{lef}: {layer} obstruction over {PIN} from x {-BEYOND:.3f} to {x1} um, y {y0} to {y1} um")


if __name__ == "__main__":
    main()
