#!/usr/bin/env python3
"""Deliberate test fault for the scan shift check (make check-scan).

Swaps the scan inputs of two flops in different chains of the routed
netlist, as a restitch that mixed up two nets would. Both chains then
carry the other's tail, so neither shifts its own pattern out.
"""

import re
import sys
from pathlib import Path

NETLIST = Path("build/layout/evd_final.v")
CHAINS = Path("build/layout/reports/scan_chains.txt")

# (chain, position from the scan input) of the two flops
FIRST = (2, 100)
SECOND = (5, 900)


def flop(chains, chain, position):
    members = [name for number, name in chains if number == chain]
    if position >= len(members):
        sys.exit(f"chain {chain} has only {len(members)} flops")
    return members[position].replace("\\", "")


def scan_input(text, name):
    """Span of the net name in the instance's .SI(...) connection."""
    head = re.escape(name) if re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape("\\" + name) + r"\s"
    match = re.search(r"\s" + head + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no instance {name} in {NETLIST}")
    pin = re.search(r"\.SI\(\s*(\S+?)\s*\)", match[1])
    if not pin:
        sys.exit(f"{name} has no SI connection")
    start = match.start(1) + pin.start(1)
    return start, match.start(1) + pin.end(1)


def main():
    # Only a copy's own build may be damaged
    if Path("build").is_symlink():
        sys.exit("build/ is a link to a shared build: plant this fault only in a copy of the project")

    chains = []
    for line in CHAINS.read_text().splitlines():
        number, name = line.split(maxsplit=1)
        chains.append((int(number), name.strip()))
    names = [flop(chains, *FIRST), flop(chains, *SECOND)]

    text = NETLIST.read_text()
    spans = sorted((scan_input(text, name), name) for name in names)
    (first, first_name), (second, second_name) = spans
    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    text = (text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:])

    # A new file, so a link to the original build is left alone
    NETLIST.unlink()
    NETLIST.write_text(text)
    print(f"{first_name}: SI {first_net} -> {second_net}")
    print(f"{second_name}: SI {second_net} -> {first_net}")


if __name__ == "__main__":
    main()
