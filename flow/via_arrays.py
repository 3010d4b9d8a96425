#!/usr/bin/env python3
"""Count the cuts of the supply grid's via arrays in a routed DEF."""

import argparse
import collections
import re
import sys


class ReadError(Exception):
    pass


def read_cut_limits(path):
    """DC current limit of each cut layer, in mA per cut."""
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    limits = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if not re.search(r"\bTYPE\s+CUT\b", body):
            continue
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body)
        limits[name] = float(density.group(1)) if density else None
    return limits, text


def read_lef_via(text, name, cut_layers):
    """Layers and cut count of a fixed via of the technology LEF."""
    body = re.search(r"^\s*VIA\s+" + re.escape(name) + r"\b[^\n]*$(.*?)^\s*END\s+" + re.escape(name) + r"\s*$",
                     text, re.S | re.M)
    if not body:
        raise ReadError(f"via {name} is neither in the DEF nor in the technology LEF")
    layers = []
    cuts = 0
    for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", body.group(1)):
        layers.append(layer)
        if layer in cut_layers:
            cuts += rects.count("RECT")
    cut = [layer for layer in layers if layer in cut_layers]
    metals = [layer for layer in layers if layer not in cut_layers]
    if len(cut) != 1 or len(metals) != 2:
        raise ReadError(f"via {name} of the technology LEF is not one cut between two metals")
    return {"bottom": metals[0], "cut": cut[0], "top": metals[1], "rows": 1, "cols": cuts}


def read_def(path, cut_layers):
    via_defs = {}
    placed = collections.defaultdict(list)
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue

            # Generated vias
            if section == "VIAS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                name = statement.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
                if layers:
                    rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                    via_defs[name] = {"bottom": layers.group(1), "cut": layers.group(2), "top": layers.group(3),
                                      "rows": rows, "cols": cols}
                else:
                    cut_rects = [layer for layer in re.findall(r"\+ RECT (\S+)", statement) if layer in cut_layers]
                    metals = sorted({layer for layer in re.findall(r"\+ RECT (\S+)", statement)
                                     if layer not in cut_layers})
                    if len(set(cut_rects)) != 1 or len(metals) != 2:
                        raise ReadError(f"via {name} of the DEF is not one cut between two metals")
                    via_defs[name] = {"bottom": metals[0], "cut": cut_rects[0], "top": metals[1],
                                      "rows": 1, "cols": len(cut_rects)}
                statement = ""
                continue

            # Vias on the supply nets
            if words[0] == "-":
                net = words[1]
                continue
            if " DO " in line:
                raise ReadError(f"net {net} places a via array with DO, which is not read")
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z_]\S*)\s*;?\s*$", line)
            if match and words[0] in ("NEW", "+"):
                placed[net].append((match.group(3), (int(match.group(1)), int(match.group(2)))))
    return via_defs, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the DC current limits")
    args = parser.parse_args()

    try:
        limits, lef_text = read_cut_limits(args.tech_lef)
        via_defs, placed = read_def(args.layout, set(limits))
        if not placed:
            raise ReadError(f"{args.layout} has no via on a special net")
    except (OSError, ReadError) as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1

    # Stacks by location, named by the metals they join
    table = collections.Counter()
    for net, vias in placed.items():
        stacks = collections.defaultdict(list)
        for name, point in vias:
            if name not in via_defs:
                via_defs[name] = read_lef_via(lef_text, name, set(limits))
            stacks[point].append(via_defs[name])
        for stack in stacks.values():
            order = sorted(stack, key=lambda via: list(limits).index(via["cut"]))
            joins = f"{order[-1]['top']} to {order[0]['bottom']}"
            for via in order:
                table[(net, joins, via["cut"], via["rows"], via["cols"])] += 1

    header = f"{'net':<5}{'crossing':<22}{'cut layer':<11}{'array':>7}{'cuts':>6}{'arrays':>8}" \
             f"{'limit mA/cut':>14}{'array mA':>10}"
    print(f"Supply via arrays in {args.layout}")
    print(header)
    print("-" * len(header))
    order = list(limits)
    for (net, joins, cut, rows, cols), count in sorted(table.items(),
                                                        key=lambda item: (item[0][0], item[0][1],
                                                                          order.index(item[0][2]))):
        limit = limits[cut]
        capacity = f"{rows * cols * limit:.1f}" if limit is not None else "-"
        print(f"{net:<5}{joins:<22}{cut:<11}{f'{rows} x {cols}':>7}{rows * cols:>6}{count:>8}"
              f"{limit if limit is not None else '-':>14}{capacity:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
