#!/usr/bin/env python3
"""Deliberate test fault for the spare distance check and the spare list's
byte compare: six neighbouring groups taken out of the committed spare list.

The groups stay in the block, so the list no longer matches it, and the
standard cells around them are left more than 25 um from some kinds.
"""

import sys
from pathlib import Path

LIST = Path(sys.argv[1] if len(sys.argv) > 1 else "views/evd_spares.txt")
REMOVED = {f"{index:03d}" for index in range(40, 46)}


def main():
    if Path("build").is_symlink():
        sys.exit("build/ is a link to a shared build: plant this fault only in a copy of the project")
    lines = LIST.read_text().splitlines(keepends=True)
    kept = [line for line in lines if line.startswith("#") or line.split()[0] not in REMOVED]
    if len(lines) - len(kept) < len(REMOVED):
        sys.exit(f"{LIST} lacks the groups {sorted(REMOVED)}")
    LIST.write_text("".join(kept))
    print(f"{LIST}: {len(lines) - len(kept)} spare cells of groups {min(REMOVED)} to {max(REMOVED)} taken out")


if __name__ == "__main__":
    main()
