#!/usr/bin/env python3
"""Area account of routed layouts: placed cell area by class, side by side.

Each layout is given as LABEL=DEF[,LOGDIR]. Cells are classed by instance
name (the layout's own prefixes) and by master:

  flops      registers, scan flops included (master *dfr*, *sdfr*, *dll*)
  gates      clock gates of the netlist (master *lgcp*)
  logic      every other netlist cell, tie cells included
  repair     buffers and resized copies that timing repair put in
             (rebuffer*, fanout*, split*, remap*, max*, input*, output*,
             port*, load*), and the ECO stage's buffers at SRAM inputs
             (sram_slew*)
  clock      clock tree buffers and the tree's balancing delays (clkbuf*,
             clkload*, *_clk_delay*)
  hold       hold buffers (hold*)
  spares     spare groups (spare_*)

Fill, decap and tap cells and the macros are counted apart and left out of
the cell area. With a log folder, the hold buffers that each stage's repair
reports (RSZ-0032) are listed too. Every hold buffer is also given the kind
of pin that its chain of hold buffers ends at: a scan flop's scan data input
(shift paths), its data input, an SRAM input, an output port or another
cell's input. A DEF or LEF that cannot be read, or a
component whose master no LEF gives, stops the account with an error.
"""
import argparse
import os
import re
import sys
from collections import OrderedDict

CLASSES = ["flops", "gates", "logic", "repair", "clock", "hold", "spares"]
REPAIR = re.compile(r"^(rebuffer|fanout|split|remap|max|input|output|port|load)\d|^sram_slew")
CLOCK = re.compile(r"^(clkbuf|clkload|cts)|_clk_delay\d")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAP|PHY|WELLTAP)", re.I)
PHYSICAL_MASTER = re.compile(r"(fill|decap|tap|antenna)", re.I)
STAGES = ["7_repair", "8_cts", "9_groute", "11_eco"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        sys.exit("area_account.py: no cell sizes in the LEF files")
    return sizes


def read_components(path):
    parts = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                parts.append((words[1], words[2]))
    if not parts:
        sys.exit(f"area_account.py: no components in {path}")
    return parts


def classify(name, master):
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("hold"):
        return "hold"
    if CLOCK.search(name):
        return "clock"
    if REPAIR.match(name):
        return "repair"
    if "lgcp" in master:
        return "gates"
    if re.search(r"dfr|sdfr|dll", master):
        return "flops"
    return "logic"


def account(def_path, sizes):
    table = OrderedDict((cls, [0, 0.0]) for cls in CLASSES)
    other = {"physical": [0, 0.0], "macros": [0, 0.0]}
    for name, master in read_components(def_path):
        if master not in sizes:
            sys.exit(f"area_account.py: no LEF size for {master} ({name})")
        area = sizes[master]
        if PHYSICAL.match(name) or PHYSICAL_MASTER.search(master):
            key = other["physical"]
        elif master.startswith("RM_"):
            key = other["macros"]
        else:
            key = table[classify(name, master)]
        key[0] += 1
        key[1] += area
    return table, other


def hold_by_end(def_path):
    """Hold buffers by the kind of pin that their chain ends at."""
    with open(def_path) as handle:
        text = handle.read()
    start, end = text.find("\nNETS"), text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit(f"area_account.py: no NETS section in {def_path}")
    loads = {}
    for block in text[start:end].split(";"):
        head = re.split(r"\+ (ROUTED|USE|FIXED|COVER|SOURCE|NONDEFAULTRULE)", block)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for inst, pin in pins:
            if inst.startswith("hold") and pin == "X":
                loads[inst] = [(i, p) for i, p in pins if (i, p) != (inst, pin)]

    def ends(inst, depth=0):
        if depth > 64:
            sys.exit(f"area_account.py: hold chain through {inst} does not end")
        found = []
        for load, pin in loads.get(inst, []):
            if load.startswith("hold") and load in loads:
                found += ends(load, depth + 1)
            else:
                found.append((load, pin))
        return found

    kinds = OrderedDict((kind, 0) for kind in
                        ("scan data input", "register data input", "SRAM input", "output port", "other cell input"))
    for inst in loads:
        found = ends(inst)
        if not found:
            sys.exit(f"area_account.py: hold buffer {inst} drives nothing")
        load, pin = found[0]
        pins = {p for _, p in found}
        if "SCD" in pins:
            kind = "scan data input"
        elif any("u_macro" in i for i, _ in found):
            kind = "SRAM input"
        elif load == "PIN":
            kind = "output port"
        elif "D" in pins:
            kind = "register data input"
        else:
            kind = "other cell input"
        kinds[kind] += 1
    return kinds


def hold_by_stage(log_dir):
    counts = OrderedDict()
    for stage in STAGES:
        path = os.path.join(log_dir, stage + ".log")
        if not os.path.isfile(path):
            sys.exit(f"area_account.py: missing log {path}")
        total = 0
        with open(path) as handle:
            for line in handle:
                match = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
                if match:
                    total += int(match.group(1))
        counts[stage] = total
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layouts", nargs="+", help="LABEL=DEF[,LOGDIR]")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()
    sizes = read_lef_sizes(args.lef)
    results = []
    for spec in args.layouts:
        if "=" not in spec:
            sys.exit(f"area_account.py: expected LABEL=DEF[,LOGDIR], got {spec}")
        label, paths = spec.split("=", 1)
        def_path, _, log_dir = paths.partition(",")
        table, other = account(def_path, sizes)
        holds = hold_by_stage(log_dir) if log_dir else None
        results.append((label, table, other, holds, hold_by_end(def_path)))
    header = f"{'class':<10}" + "".join(f"{label + ' cells':>14}{label + ' um2':>14}" for label, *_ in results)
    print(header)
    for cls in CLASSES:
        row = f"{cls:<10}"
        for _, table, _, _, _ in results:
            row += f"{table[cls][0]:>14,}{table[cls][1]:>14,.0f}"
        print(row)
    row = f"{'total':<10}"
    for _, table, _, _, _ in results:
        row += f"{sum(v[0] for v in table.values()):>14,}{sum(v[1] for v in table.values()):>14,.0f}"
    print(row)
    for key in ("physical", "macros"):
        row = f"{key:<10}"
        for _, _, other, _, _ in results:
            row += f"{other[key][0]:>14,}{other[key][1]:>14,.0f}"
        print(row)
    for label, _, _, _, kinds in results:
        print(f"hold buffers by the pin that they end at, {label}: "
              + ", ".join(f"{kind} {count:,}" for kind, count in kinds.items()))
    for label, _, _, holds, _ in results:
        if holds is not None:
            print(f"hold buffers put in by stage, {label}: "
                  + ", ".join(f"{stage} {count:,}" for stage, count in holds.items()))


if __name__ == "__main__":
    main()
