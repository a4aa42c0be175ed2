#!/usr/bin/env python3
"""Deliberate test fault for a grade's or a release's own checks: another one's inputs.

'views SOURCE TARGET' puts the committed views of SOURCE in place of those
under TARGET: release 1.3's (the 1.0 GHz grade, views) in place of the
1.1 GHz grade's, for the four-copy column check, or release 1.4's in place
of release 1.5's, for the byte compare of committed and built views.
'windows SOURCE TARGET' puts one memory windows file in place of another:
the 1.0 GHz grade's in place of a 1.1 GHz release's, for check-clocks and
the clock gate ECO's prediction. Files are replaced in place, so this runs
only in a copy of the project.
"""

import shutil
import sys
from pathlib import Path

VIEWS = ["evd.lef", "evd.pins", "evd_SS.lib", "evd_TT.lib", "evd_FF.lib", "evd_func.sdc", "evd_shift.sdc"]


def plants(kind, source, target):
    if kind == "views":
        return [(Path(source) / name, Path(target) / name) for name in VIEWS]
    if kind == "windows":
        return [(Path(source), Path(target))]
    sys.exit(f"usage: {sys.argv[0]} views|windows SOURCE TARGET")


def main():
    if len(sys.argv) != 4:
        sys.exit(f"usage: {sys.argv[0]} views|windows SOURCE TARGET")
    if Path("build").is_symlink():
        sys.exit("build/ is a link to a shared build: plant this fault only in a copy of the project")
    for source, target in plants(*sys.argv[1:]):
        if not source.is_file() or not target.is_file():
            sys.exit(f"{source} or {target} is missing")
        shutil.copyfile(source, target)
        print(f"{target}: replaced by {source}")


if __name__ == "__main__":
    main()
