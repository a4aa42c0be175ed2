#!/usr/bin/env python3
"""Largest change of each kind of arc between two Liberty models of the block."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_models import Model, ModelError  # noqa: E402


def port_group(pin):
    """ce_data[3] -> ce_data, north_valid -> north_valid."""
    return re.sub(r"\[\d+\]$", "", pin)


def arc_values(model):
    """{(pin, related, type, early, table kind): largest entry in ps}."""
    values = {}
    for arc in model.arcs:
        for kind, table in arc.tables.items():
            if "transition" in kind:
                continue
            largest = max(value for _, _, value in table.points()) * model.time_scale
            values[(arc.pin, arc.related, arc.type, arc.early, kind)] = largest
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="Liberty model of the earlier release")
    parser.add_argument("after", help="Liberty model of this release")
    args = parser.parse_args()

    try:
        before = arc_values(Model(args.before))
        after = arc_values(Model(args.after))
    except (ModelError, OSError) as error:
        print(f"cannot read the models: {error}")
        return 1
    if before.keys() != after.keys():
        only = sorted(set(before) ^ set(after))
        print(f"the models have different arcs, such as {only[0]} ({len(only)} in all)")
        return 1

    # Per group of ports and kind of arc: the widest change and the largest value after
    groups = defaultdict(list)
    for key, old in before.items():
        pin, related, timing_type, early, kind = key
        side = "early" if early else "late"
        groups[(port_group(pin), related or "-", timing_type, side, kind)].append((after[key] - old, after[key]))
    print(f"{'pins':<16} {'related':<10} {'arc':<20} {'side':<6} {'table':<18} {'arcs':>5} "
          f"{'widest change':>14} {'largest after':>14}")
    for (group, related, timing_type, side, kind), changes in sorted(groups.items()):
        widest = max(changes, key=lambda change: abs(change[0]))[0]
        largest = max(value for _, value in changes)
        print(f"{group:<16} {related:<10} {timing_type:<20} {side:<6} {kind:<18} {len(changes):>5} "
              f"{widest:>+11.1f} ps {largest:>11.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
