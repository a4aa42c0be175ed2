#!/usr/bin/env python3
"""Deliberate test fault for release 1.5's swap guard (make grade-lkg-check-swaps).

Adds to the leakage recovery's swap list every swap that its func session
took back for breaking the guard, as a list that skipped the guard would
hold them. Judged alone in func, the list must then lose swaps again. The
list is replaced in place, so this runs only in a copy of the project.
"""

import sys
from pathlib import Path

RECOVERY = Path("build/evd_1100_lkg/recovery")
SWAPS = RECOVERY / "swaps.txt"
TAKEN_BACK = RECOVERY / "taken_back_func.txt"


def entries(path):
    found = {}
    for line in path.read_text().splitlines():
        words = line.split("#")[0].replace(":", " ").split()
        if words:
            found[words[0]] = words[1:3]
    return found


def main():
    if Path("build").is_symlink():
        sys.exit("build/ is a link to a shared build: plant this fault only in a copy of the project")
    for path in (SWAPS, TAKEN_BACK):
        if not path.is_file():
            sys.exit(f"{path} is missing")
    swaps = entries(SWAPS)
    added = {name: masters for name, masters in entries(TAKEN_BACK).items() if name not in swaps}
    if not added:
        sys.exit(f"{TAKEN_BACK} names no swap that {SWAPS} lacks")
    swaps.update(added)
    SWAPS.write_text("# swap list with the swaps that the guard took back, a planted fault\n" +
                     "".join(f"{name} {' '.join(masters)}\n" for name, masters in sorted(swaps.items())))
    print(f"{SWAPS}: {len(added)} swaps that the guard took back added")


if __name__ == "__main__":
    main()
