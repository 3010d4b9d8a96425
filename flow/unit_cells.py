#!/usr/bin/env python3
"""Count cells, flip-flops and area by unit in a netlist that keeps the
hierarchy, and print them as a table, two levels deep."""

import argparse
import re
import sys

from layout_data import Lef

INSTANCE = re.compile(r"^\s*(\w+(?:\$\w+)?|\\\S+)\s+(\\\S+|\w+)\s*\(", re.M)
NOT_INSTANCES = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for name, body in re.findall(r"^module\s+(\\\S+|\S+?)\s*[(;#](.*?)^endmodule", text, re.S | re.M):
        modules[name.lstrip("\\")] = [(master.lstrip("\\"), inst.lstrip("\\"))
                                      for master, inst in INSTANCE.findall(body)
                                      if master not in NOT_INSTANCES]
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    lef = Lef(args.lef)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_cells.py: no module {args.top} in {args.netlist}")
    totals = {}

    def total(module):
        if module in totals:
            return totals[module]
        cells = flops = 0
        area = 0.0
        for master, _ in modules[module]:
            if master in modules:
                sub = total(master)
                cells, flops, area = cells + sub[0], flops + sub[1], area + sub[2]
            elif master in lef.cells:
                cell = lef.cells[master]
                if cell["class"].startswith("BLOCK"):
                    continue
                cells += 1
                flops += master.startswith(("sg13g2_df", "sg13g2_sdf"))
                area += cell["width"] * cell["height"]
            else:
                sys.exit(f"unit_cells.py: unknown cell {master}")
        totals[module] = (cells, flops, area)
        return totals[module]

    rows = []

    def walk(module, label, depth):
        cells, flops, area = total(module)
        rows.append((label, module.split("$")[0], cells, flops, area))
        if depth < args.depth:
            own = [(m, i) for m, i in modules[module] if m in modules]
            for master, inst in sorted(own, key=lambda item: -total(item[0])[0]):
                walk(master, "  " * (depth + 1) + inst, depth + 1)
            if depth == 0:
                glue = total(module)
                for master, _ in own:
                    sub = total(master)
                    glue = (glue[0] - sub[0], glue[1] - sub[1], glue[2] - sub[2])
                rows.append(("  (top level)", "", glue[0], glue[1], glue[2]))

    walk(args.top, args.top, 0)
    print(f"{'unit':<34} {'module':<16} {'cells':>8} {'flops':>7} {'area um2':>10}")
    for label, module, cells, flops, area in rows:
        print(f"{label:<34} {module:<16} {cells:>8} {flops:>7} {area:>10.0f}")


if __name__ == "__main__":
    main()
