#!/usr/bin/env python3
"""Deliberate test fault for the hold-cell count (make count-hold).

Takes the first hold cell's output off its net in the final DEF, as a
layout that lost a connection would, so the chain from it has no end.
"""

import re
import sys
from pathlib import Path

DEF = Path("build/layout/evd_final.def")


def main():
    # Only a copy's own build may be damaged
    if Path("build").is_symlink():
        sys.exit("build/ is a link to a shared build: plant this fault only in a copy of the project")

    text = DEF.read_text()
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.S | re.M)
    if not nets:
        sys.exit(f"{DEF} has no NETS section")
    pin = re.search(r"\( (hold\d+) Y \)", nets[1])
    if not pin:
        sys.exit(f"{DEF} has no hold cell output on a net")

    start = nets.start(1) + pin.start(0)
    end = nets.start(1) + pin.end(0)
    text = text[:start] + text[end:]

    # A new file, so a link to the original build is left alone
    DEF.unlink()
    DEF.write_text(text)
    print(f"{pin[1]}/Y taken off its net")


if __name__ == "__main__":
    main()
