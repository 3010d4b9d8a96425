#!/usr/bin/env python3
"""Size the L-shaped outline of saic_eq and write flow/outline.tcl.

The die is a W x H box with H = 0.75 W, less a north-east notch of 0.35 W by
0.45 H. The core lies 10 um inside every edge, the notch edges included, so
its area is (W - 20)(H - 20) - 0.35 W x 0.45 H. W is the smallest multiple of
the step for which the cells and macros fill the target share of that core.

At RTL freeze the cell area is measured on the placed and repaired DEF
(scan flops and repair buffers in, no clock tree yet). Before that it comes
from the synthesized netlist with two allowances on top: each flip-flop grows
to its scan twin, and placement repair adds a share of the logic area.
Without either, the plan's estimate is used.
"""

import argparse
import math
import os
import re
import sys

ASPECT = 0.75
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.45
MARGIN = 10.0
STEP = 4.0
PLAN_CELL_AREA = 570000.0

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def count_masters(netlist):
    counts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    with open(netlist) as handle:
        text = handle.read()
    for master, _ in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def core_area(width):
    height = ASPECT * width
    return (width - 2 * MARGIN) * (height - 2 * MARGIN) - NOTCH_WIDTH * width * NOTCH_HEIGHT * height


def solve_width(area):
    # core_area(W) = a W^2 + b W + c, with a > 0
    a = ASPECT - NOTCH_WIDTH * NOTCH_HEIGHT * ASPECT
    b = -2 * MARGIN * (1 + ASPECT)
    c = 4 * MARGIN * MARGIN - area
    width = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    return math.ceil(width / STEP) * STEP


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed_def", help="placed and repaired DEF")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEF files")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_", help="masters that count as macros")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--repair", type=float, default=0.10, help="share of logic area added by repair")
    parser.add_argument("--frozen", action="store_true", help="mark the outline as frozen at RTL freeze")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    macro_area = 0.0
    if args.placed_def:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        from layout_data import Def, Lef
        lef = Lef(args.lef)
        layout = Def(args.placed_def)
        cell_area = 0.0
        missing = set()
        for component in layout.components.values():
            cell = lef.cells.get(component["master"])
            if cell is None:
                missing.add(component["master"])
                continue
            area = cell["width"] * cell["height"]
            if cell["class"].startswith("BLOCK"):
                macro_area += area
            elif not cell["class"].startswith(("CORE SPACER", "CORE WELLTAP")):
                cell_area += area
        if missing:
            sys.exit(f"outline.py: no LEF cell for {', '.join(sorted(missing))}")
        source = f"placed DEF {args.placed_def}"
        notes = ["cells as placed and repaired, scan flops included, before the clock tree"]
    elif args.netlist:
        sizes = read_lef_sizes(args.lef)
        counts = count_masters(args.netlist)
        unknown = sorted(name for name in counts if name not in sizes)
        if unknown:
            sys.exit(f"outline.py: no LEF size for {', '.join(unknown)}")
        logic_area = 0.0
        scan_growth = 0.0
        for master, count in counts.items():
            width, height = sizes[master]
            if master.startswith(args.macro_prefix):
                macro_area += count * width * height
                continue
            logic_area += count * width * height
            if master in SCAN_TWINS:
                twin_width, twin_height = sizes[SCAN_TWINS[master]]
                scan_growth += count * (twin_width * twin_height - width * height)
        repair_growth = args.repair * logic_area
        cell_area = logic_area + scan_growth + repair_growth
        source = f"netlist {args.netlist}"
        notes = [
            f"logic cells {logic_area:.0f} um2, scan twins +{scan_growth:.0f} um2,"
            f" repair +{100 * args.repair:.0f}% = +{repair_growth:.0f} um2",
        ]
    else:
        sizes = read_lef_sizes(args.lef)
        macros = {"RM_IHPSG13_1P_256x32_c2_bm_bist": 5,
                  "RM_IHPSG13_1P_64x64_c2_bm_bist": 1,
                  "RM_IHPSG13_1P_256x16_c2_bm_bist": 1}
        for master, count in macros.items():
            width, height = sizes[master]
            macro_area += count * width * height
        cell_area = PLAN_CELL_AREA
        source = "the plan's estimate of the cell area, scan and repair included"
        notes = []

    target = (cell_area + macro_area) / args.utilization
    width = solve_width(target)
    height = ASPECT * width
    utilization = (cell_area + macro_area) / core_area(width)

    lines = [
        f"# Generated by flow/outline.py from {source}",
        f"# cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, target utilization {args.utilization:.2f}",
        *[f"# {note}" for note in notes],
        f"# L core {core_area(width):.0f} um2, expected utilization {utilization:.3f}",
        f"set die_width {width:.2f}",
        f"set die_height {height:.2f}",
        f"set notch_x {width * (1 - NOTCH_WIDTH):.2f}",
        f"set notch_y {height * (1 - NOTCH_HEIGHT):.2f}",
        f"set core_margin {MARGIN:.2f}",
        f"set core_area_um2 {core_area(width):.0f}",
        f"set outline_frozen {int(args.frozen)}",
        "",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"outline {width:.0f} x {height:.0f} um, L core {core_area(width):.0f} um2,"
          f" utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
