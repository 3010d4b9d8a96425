#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some ports turned into inner wires."""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="port name or pattern")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    ports = [port.strip() for port in header.group(2).split(",")]
    dropped = [port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.port)]
    missing = [pattern for pattern in args.port
               if not any(fnmatch.fnmatchcase(port, pattern) for port in ports)]
    if missing:
        sys.exit(f"{args.netlist}: no port matches {' '.join(missing)}")
    kept = [port for port in ports if port not in dropped]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

    # The declaration stays, as a wire, so that the cells keep their nets.
    for port in dropped:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)"
                                 + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no declaration of port {port}")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.output}: dropped ports {' '.join(dropped)}")


if __name__ == "__main__":
    main()
