#!/usr/bin/env python3
"""Deliberate test fault for the grade's own checks: the other grade's inputs.

'views' puts release 1.3's committed views (the 1.0 GHz grade) in place of
the 1.1 GHz grade's under views/evd_1100, for the four-copy column check.
'windows' puts the 1.0 GHz grade's memory windows in place of the 1.1 GHz
grade's, for check-clocks and the clock gate ECO's prediction. Files are
replaced in place, so this runs only in a copy of the project.
"""

import shutil
import sys
from pathlib import Path

VIEWS = ["evd.lef", "evd.pins", "evd_SS.lib", "evd_TT.lib", "evd_FF.lib", "evd_func.sdc", "evd_shift.sdc"]
PLANTS = {
    "views": [(Path("views") / name, Path("views/evd_1100") / name) for name in VIEWS],
    "windows": [(Path("scripts/memory_windows_1000.tcl"), Path("scripts/memory_windows_1100.tcl"))],
}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in PLANTS:
        sys.exit(f"usage: {sys.argv[0]} {'|'.join(PLANTS)}")
    if Path("build").is_symlink():
        sys.exit("build/ is a link to a shared build: plant this fault only in a copy of the project")
    for source, target in PLANTS[sys.argv[1]]:
        if not source.is_file() or not target.is_file():
            sys.exit(f"{source} or {target} is missing")
        shutil.copyfile(source, target)
        print(f"{target}: replaced by {source}")


if __name__ == "__main__":
    main()
