#!/usr/bin/env python3
"""Failing endpoints of a layout grouped by unit and by cause.

Reads what flow/timing_classes.tcl wrote into one folder: for each corner and
check (slow.setup, slow.hold, fast.hold) the worst path of every failing
endpoint in the timer's JSON form and the fanout of the nets on those paths.
Writes reStructuredText tables to standard output: for each check the count,
worst and total negative slack by unit and by cause, then the worst
endpoints with the figures that decided their class.

Each endpoint takes the first cause whose rule holds, in this order:

port budget       the path starts or ends at a port (its external delay)
gate enable       the endpoint is a clock gate's enable
skew              the launch clock arrives later than the capture clock by
                  at least the missing slack (balanced clocks would pass)
select fanout     a net of the data path drives FANOUT loads or more
wire              the data path runs WIRE um or more from cell to cell
logic depth       none of the above: the cells of the path take the time

A file that is missing, or a line or path that cannot be read, stops the
script with an error; it never counts as no failing endpoints.
"""

import argparse
import json
import pathlib
import sys
from collections import defaultdict

FANOUT = 16
WIRE_UM = 600.0
CAUSES = ["port budget", "gate enable", "skew", "select fanout", "wire", "logic depth"]
CHECKS = [("slow", "setup"), ("slow", "hold"), ("fast", "hold")]
GATE_CELLS = ("sg13g2_lgcp", "sg13g2_slgcp")

# Units by instance name: the solver's sub-units by their own name
UNIT_NAMES = {
    "u_sample_in": "sample input", "u_sbuf": "sample buffers", "u_correlator": "correlator",
    "u_row_builder": "row builder", "u_eq_solver.u_regfile": "register file",
    "u_eq_solver.u_boundary": "boundary", "u_eq_solver.u_rotator": "rotator",
    "u_eq_solver.u_sequencer": "sequencer", "u_eq_solver.u_back_subst": "back-substitution",
    "u_eq_solver": "solver control", "u_filter": "filter", "u_viterbi": "detector",
    "u_soft_out": "soft output", "u_axil_regs": "registers", "u_eq_control": "control",
}


def fail(message):
    raise SystemExit(f"timing_classes.py: {message}")


def read_paths(path):
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text()
    start = text.find('{"checks"')
    if start < 0:
        fail(f"{path} holds no report")
    try:
        return json.loads(text[start:])["checks"]
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"{path} cannot be read: {error}")


def read_fanouts(path):
    if not path.exists():
        fail(f"{path} is missing")
    fanouts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].isdigit():
            fail(f"{path}:{number} cannot be read: {line!r}")
        fanouts[fields[0]] = int(fields[1])
    return fanouts


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit_of(pin, is_port):
    if is_port:
        return "ports"
    name = instance_of(pin)
    for prefix in sorted(UNIT_NAMES, key=len, reverse=True):
        if name.startswith(prefix + "."):
            return UNIT_NAMES[prefix]
    return "top"


def measure(check, fanouts):
    """The figures of one path that the rules read."""
    source = check.get("source_path") or []
    if not source:
        fail(f"path to {check.get('endpoint')} has no points")
    ns = 1e9
    launch = (check.get("source_clock_path") or [{}])[-1].get("arrival")
    capture = (check.get("target_clock_path") or [{}])[-1].get("arrival")
    start_port = not check.get("source_clock_path") or "/" not in check["startpoint"]
    end_port = "/" not in check["endpoint"]
    length = 0.0
    previous = None
    largest = (0, "-")
    for point in source:
        if "x" not in point or "arrival" not in point:
            fail(f"point {point.get('pin')} of the path to {check['endpoint']} has no place or arrival")
        place = (point["x"] * 1e6, point["y"] * 1e6)
        if previous is not None and point.get("instance") != previous[0]:
            length += abs(place[0] - previous[1][0]) + abs(place[1] - previous[1][1])
        previous = (point.get("instance"), place)
        net = point.get("net")
        # A driver's point carries its load; its net's fanout is listed
        if net and "capacitance" in point:
            if net not in fanouts:
                fail(f"net {net} of the path to {check['endpoint']} has no fanout listed")
            largest = max(largest, (fanouts[net], net))
    end_cell = source[-1].get("cell", "")
    return {
        "slack": check["slack"] * ns,
        "launch": launch * ns if launch is not None else 0.0,
        "capture": capture * ns if capture is not None else 0.0,
        "port": start_port or end_port,
        "gate": end_cell.startswith(GATE_CELLS),
        "cells": len({point.get("instance") for point in source if point.get("instance")}),
        "length": length,
        "fanout": largest[0],
        "fanout_net": largest[1],
        "start": check["startpoint"],
        "end": check["endpoint"],
        "end_port": end_port,
    }


def cause_of(figures, check_kind):
    if figures["port"]:
        return "port budget"
    if figures["gate"]:
        return "gate enable"
    skew = figures["launch"] - figures["capture"]
    if check_kind == "hold":
        skew = -skew
    if skew > 0 and skew >= -figures["slack"]:
        return "skew"
    if figures["fanout"] >= FANOUT:
        return "select fanout"
    if figures["length"] >= WIRE_UM:
        return "wire"
    return "logic depth"


def table(title, rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def grouped(items, key):
    groups = defaultdict(list)
    for item in items:
        groups[item[key]].append(item["slack"])
    rows = [(name, len(slacks), f"{min(slacks):+.3f}", f"{sum(slacks):+.3f}")
            for name, slacks in groups.items()]
    return sorted(rows, key=lambda row: float(row[2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--period", required=True, type=float)
    parser.add_argument("--worst", type=int, default=25)
    args = parser.parse_args()

    out = [f"Failing endpoints at {args.period:.3f} ns", "=" * 40, "",
           f"Written by flow/timing_classes.py from {args.dir}. Cause rules, first that holds: port budget,",
           f"gate enable, skew (launch later than capture by the missing slack), select fanout (a net of",
           f"{FANOUT} loads or more), wire ({WIRE_UM:.0f} um or more cell to cell), logic depth.", ""]
    for corner, kind in CHECKS:
        checks = read_paths(args.dir / f"{corner}.{kind}.json")
        fanouts = read_fanouts(args.dir / f"{corner}.{kind}.fanout")
        items = []
        for check in checks:
            figures = measure(check, fanouts)
            figures["cause"] = cause_of(figures, kind)
            figures["unit"] = unit_of(figures["end"], figures["end_port"])
            items.append(figures)
        total = sum(item["slack"] for item in items)
        worst = min((item["slack"] for item in items), default=0.0)
        title = f"{kind.capitalize()} at the {corner} corner: {len(items)} failing endpoints, worst {worst:+.3f} ns, total {total:+.3f} ns"
        out += [title, "-" * len(title), ""]
        if not items:
            continue
        header = ("{}", "endpoints", "worst ns", "total ns")
        out.append(table("By unit of the endpoint", grouped(items, "unit"), ("unit",) + header[1:]))
        out.append(table("By cause", grouped(items, "cause"), ("cause",) + header[1:]))
        rows = [(f"{item['slack']:+.3f}", item["cause"], item["start"], item["end"],
                 f"{item['launch'] - item['capture']:+.3f}", item["cells"], f"{item['length']:.0f}", item["fanout"])
                for item in sorted(items, key=lambda item: item["slack"])[:args.worst]]
        out.append(table(f"Worst {len(rows)} endpoints", rows,
                         ("slack", "cause", "startpoint", "endpoint", "skew ns", "cells", "um", "fanout")))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
