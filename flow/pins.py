#!/usr/bin/env python3
"""Compute the pin positions of saic_eq and write them as place_pin commands.

The sample stream enters on the west edge, just below the sample buffers.
Every other pin goes on the south edge, between the cross-correlation store
and the soft store: clocks and resets near the middle of the edge, then the
test pins, the register port, and the soft stream next to the soft store.
No pin goes on the north, east or notch edges.
"""

import argparse
import re
import sys

from layout_data import Def, Lef, read_settings, transform

PIN_PITCH = 2.2
CLOCK_SPACING = 8.0
EDGE_CLEARANCE = 20.0


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def macro_boxes(layout, lef):
    boxes = []
    for component in layout.components.values():
        cell = lef.cells.get(component["master"])
        if cell is None or component["location"] is None:
            continue
        outline = (0.0, 0.0, cell["width"], cell["height"])
        boxes.append(transform(outline, component["location"], component["orient"], cell["width"], cell["height"]))
    return boxes


def free_spans(low, high, blocked):
    spans = []
    start = low
    for begin, end in sorted(blocked):
        if begin > start:
            spans.append((start, min(begin, high)))
        start = max(start, end)
    if start < high:
        spans.append((start, high))
    return [(a, b) for a, b in spans if b > a]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the placed macros")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings files")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(*args.settings)
    layout = Def(args.def_file)
    lef = Lef(args.lef)
    width = settings["die_width"]
    margin = settings["core_margin"]
    boxes = macro_boxes(layout, lef)

    signals = sorted((name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")),
                     key=bus_key)
    west = [name for name in signals if name.startswith("s_axis_")]
    clock_reset = ["core_clk", "core_rst_n", "axi_rst_n", "axi_clk"]
    test = [name for name in signals if name in ("test_mode", "scan_en") or name.startswith("scan_")]
    register = [name for name in signals if name.startswith("s_axil_") or name == "irq"]
    soft = [name for name in signals if name.startswith("m_axis_")]
    placed = set(west + clock_reset + test + register + soft)
    missing = [name for name in signals if name not in placed]
    if missing:
        sys.exit(f"pins.py: no side for {', '.join(missing)}")

    # South edge: spans of x not under a macro that stands on the south core edge
    south_blocked = [(x0 - EDGE_CLEARANCE, x1 + EDGE_CLEARANCE)
                     for x0, y0, x1, y1 in boxes if y0 < margin + 20.0]
    spans = free_spans(margin + EDGE_CLEARANCE, width - margin - EDGE_CLEARANCE, south_blocked)
    middle = width / 2
    span = next((s for s in spans if s[0] <= middle <= s[1]), None)
    if span is None:
        span = min(spans, key=lambda s: min(abs(s[0] - middle), abs(s[1] - middle)))
    start = min(max(middle - 1.5 * CLOCK_SPACING, span[0]), span[1])
    others = test + register + soft
    needed = 3 * CLOCK_SPACING + CLOCK_SPACING + len(others) * PIN_PITCH
    if start + needed > span[1]:
        start = span[1] - needed
    if start < span[0]:
        sys.exit(f"pins.py: {needed:.0f} um of south edge needed, {span[1] - span[0]:.0f} um free")

    lines = []
    south_layer = settings["pin_layer_south"]
    x = start
    for name in clock_reset:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {south_layer} -location {{{x:.2f} 0}}"
                     " -force_to_die_boundary")
        x += CLOCK_SPACING
    for name in others:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {south_layer} -location {{{x:.2f} 0}}"
                     " -force_to_die_boundary")
        x += PIN_PITCH

    # West edge: downwards from just below the lowest macro on the west core edge
    west_macros = [box for box in boxes if box[0] < margin + 20.0 and box[1] > margin + 20.0]
    top = min(box[1] for box in west_macros) - EDGE_CLEARANCE if west_macros else settings["notch_y"]
    west_layer = settings["pin_layer_west"]
    y = top
    for name in west:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {west_layer} -location {{0 {y:.2f}}}"
                     " -force_to_die_boundary")
        y -= PIN_PITCH

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins.py: {len(west)} pins west from y = {top:.1f} down,"
          f" {len(clock_reset) + len(others)} south from x = {start:.1f} to {x:.1f}")


if __name__ == "__main__":
    main()
