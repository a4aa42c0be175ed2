#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(rf"\bmodule\s+\\?{re.escape(args.top)}\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    body_end = text.index("endmodule", header.end())

    names = [name.strip() for name in header[2].split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in args.port)
    start, end = header.span(2)

    # The declarations become wires, so the drivers stay and nothing reads them.
    body = text[header.end():body_end]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: {port} is no plain output of {args.top}")

    with open(args.output, "w") as out:
        out.write(text[:start] + kept + text[end:header.end()] + body + text[body_end:])


if __name__ == "__main__":
    main()
