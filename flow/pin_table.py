#!/usr/bin/env python3
"""Print the pin tables of the integration notes from the routed DEF and the
block's Liberty view."""

import argparse
import re

from check_lef import read_def_pins

EDGES = [("west", "West edge, from south to north:"), ("south", "South edge, from west to east:")]


def group_end(text, start):
    depth = 1
    index = start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return index - 1


def pin_clocks(path):
    """The clocks that each pin's arcs in the Liberty view refer to."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    clocks = {}
    for match in re.finditer(r'\bpin\("?([^")]+)"?\)\s*\{', text):
        body = text[match.end():group_end(text, match.end())]
        types = set(re.findall(r"timing_type\s*:\s*(\w+)", body))
        if "minimum_period" in types:
            clocks[match.group(1)] = "clock"
        else:
            related = sorted(set(re.findall(r'related_pin\s*:\s*"([^"]+)"', body)))
            clocks[match.group(1)] = ", ".join(related) or "none"
    return clocks


def bus(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def table(rows):
    header = ("pin", "layer", "position (um)", "direction", "clock")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    pins = read_def_pins(args.def_file)
    clocks = pin_clocks(args.liberty)
    for edge, title in EDGES:
        placed = []
        for name, pin in pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            layer, box = pin["shapes"][0]
            if (edge == "west" and box[0] <= 0.0005) or (edge == "south" and box[1] <= 0.0005 and box[0] > 0.0005):
                position = (box[1] + box[3]) / 2 if edge == "west" else (box[0] + box[2]) / 2
                placed.append((position, name, layer, pin["direction"].lower(), clocks.get(name, "none")))
        placed.sort()

        # Neighbouring bits of one bus with the same layer, direction and clock share a row
        groups = []
        for position, name, layer, direction, clock in placed:
            base, bit = bus(name)
            last = groups[-1] if groups else None
            if (last and bit is not None and last["base"] == base and last["key"] == (layer, direction, clock)
                    and abs(bit - last["bits"][-1]) == 1
                    and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
                last["bits"].append(bit)
                last["positions"].append(position)
            else:
                groups.append({"base": base, "bits": [bit], "positions": [position],
                               "key": (layer, direction, clock), "name": name})
        rows = []
        for group in groups:
            if len(group["bits"]) == 1:
                name = group["name"]
                position = f"{group['positions'][0]:.2f}"
            else:
                name = f"{group['base']}[{group['bits'][0]}:{group['bits'][-1]}]"
                position = f"{group['positions'][0]:.2f} to {group['positions'][-1]:.2f}"
            layer, direction, clock = group["key"]
            rows.append((f"``{name}``", layer, position, direction, clock))
        print(title)
        print()
        print(table(rows))
        print()


if __name__ == "__main__":
    main()
