#!/usr/bin/env python3
"""Copy a netlist with one gate in a register's input cone turned into another.

The gate is the first one found walking back from the register's D pin whose
cell has a twin with the same pins and another function.
"""
import argparse
import re
import sys

TWINS = {
    "sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_and2_1": "sg13g2_or2_1", "sg13g2_or2_1": "sg13g2_and2_1",
    "sg13g2_a21oi_1": "sg13g2_o21ai_1", "sg13g2_o21ai_1": "sg13g2_a21oi_1",
    "sg13g2_nand3_1": "sg13g2_nor3_1", "sg13g2_nor3_1": "sg13g2_nand3_1",
}
OUTPUTS = ("X", "Y", "Q")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="instance name of the register, as in the netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    drivers = {}
    for match in re.finditer(r"^ *(sg13g2_\w+) +(\\\S+ |\S+) *\((.*?)\);", text, re.M | re.S):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name] = (master, pins, match.start(1))
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = name
    register = next((name for name in cells if name.lstrip("\\").startswith(args.register)), None)
    if register is None:
        sys.exit(f"cone_mutant.py: no register {args.register}")
    queue = [cells[register][1]["D"]]
    seen = set()
    while queue:
        net = queue.pop(0)
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        master, pins, offset = cells[name]
        if master in TWINS:
            twin = TWINS[master]
            text = text[:offset] + twin + text[offset + len(master):]
            open(args.output, "w").write(text)
            print(f"cone_mutant.py: {name} from {master} to {twin}, in the cone of {register}")
            return
        queue.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    sys.exit(f"cone_mutant.py: no gate with a twin in the cone of {register}")


if __name__ == "__main__":
    main()
