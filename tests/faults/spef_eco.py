#!/usr/bin/env python3
"""Deliberate test fault support: carries a planted ECO into the SPEF.

The ECO file comes from tests/faults/delay_port_clock.tcl. A 'load' line
moves one load pin of an extracted net onto a new pin at the same node, and
a 'net' line adds a new two-pin net as a short wire, so that every net of
the edited database still has parasitics.
"""

import re
import sys
from pathlib import Path

# Each end of a new net, in the SPEF's units (pF, ohm)
END_CAP = 0.0002
WIRE_RES = 5.0


def name_map(text):
    """{name: index} of the *NAME_MAP section, with SPEF escapes removed."""
    section = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.S | re.M)
    if not section:
        sys.exit("the SPEF has no name map")
    names = {}
    for line in section[1].split("\n"):
        index, name = line.split(maxsplit=1)
        names[re.sub(r"\\(.)", r"\1", name)] = index
    return names


def move_load(text, names, net, old_inst, old_pin, new_inst, new_pin, new_master):
    for name in (net, old_inst):
        if name not in names:
            sys.exit(f"{name} is not in the SPEF's name map")
    block = re.search(r"^\*D_NET " + re.escape(names[net]) + r" .*?^\*END$", text, re.S | re.M)
    if not block:
        sys.exit(f"the SPEF has no parasitics for {net}")
    old_node = f"{names[old_inst]}:{old_pin}"
    new_node = f"{new_inst}:{new_pin}"
    lines = []
    for line in block[0].split("\n"):
        words = line.split()
        if old_node in words:
            if words[0] == "*I":
                words[words.index("*D") + 1] = new_master
            words = [new_node if word == old_node else word for word in words]
            line = " ".join(words)
        lines.append(line)
    edited = "\n".join(lines)
    if edited == block[0]:
        sys.exit(f"{old_inst}/{old_pin} is not a node of {net}")
    return text[:block.start()] + edited + text[block.end():]


def new_net(names, net, driver, driver_pin, driver_master, load, load_pin, load_master):
    def node(inst, pin):
        return f"{names.get(inst, inst)}:{pin}"
    return "\n".join([
        f"*D_NET {net} {2 * END_CAP:g}",
        "*CONN",
        f"*I {node(driver, driver_pin)} O *D {driver_master}",
        f"*I {node(load, load_pin)} I *D {load_master}",
        "*CAP",
        f"1 {node(driver, driver_pin)} {END_CAP:g}",
        f"2 {node(load, load_pin)} {END_CAP:g}",
        "*RES",
        f"1 {node(driver, driver_pin)} {node(load, load_pin)} {WIRE_RES:g}",
        "*END",
        "",
    ])


def main():
    # Only a copy's own build may be damaged
    if Path("build").is_symlink():
        sys.exit("build/ is a link to a shared build: plant this fault only in a copy of the project")

    if len(sys.argv) != 3:
        sys.exit("usage: spef_eco.py DESIGN.spef ECO")
    spef, eco = Path(sys.argv[1]), Path(sys.argv[2])
    text = spef.read_text()
    names = name_map(text)
    added = []
    for line in eco.read_text().splitlines():
        kind, *fields = line.split()
        if kind == "load" and len(fields) == 6:
            text = move_load(text, names, *fields)
        elif kind == "net" and len(fields) == 7:
            added.append(new_net(names, *fields))
        else:
            sys.exit(f"{eco}: not read: {line}")
    if not text.endswith("\n"):
        text += "\n"
    text += "\n" + "\n".join(added)

    # A new file, so a link to the original build is left alone
    spef.unlink()
    spef.write_text(text)
    print(f"{spef}: {len(added)} nets added")


if __name__ == "__main__":
    main()
