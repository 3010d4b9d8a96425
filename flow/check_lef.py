#!/usr/bin/env python3
"""Hold the LEF abstract of saic_eq to its L outline and to the routed pins."""

import argparse
import re
import sys

from layout_data import read_settings, transform

CHECKS = ["outline", "notch", "chip_layers", "pin_edges", "pins_def"]
CHIP_LAYERS = {"TopVia2", "TopMetal2"}
PIN_EDGES = {"west", "south"}
SUPPLY = {"POWER", "GROUND"}
SLACK = 0.0005


def overlaps(a, b):
    return a[0] < b[2] - SLACK and b[0] < a[2] - SLACK and a[1] < b[3] - SLACK and b[1] < a[3] - SLACK


def polygon_boxes(points):
    """Boxes that make up a rectilinear polygon, one column at a time."""
    xs = sorted({x for x, _ in points})
    edges = [(a[0], b[0], a[1]) for a, b in zip(points, points[1:] + points[:1]) if a[1] == b[1]]
    boxes = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        heights = sorted(y for x0, x1, y in edges if min(x0, x1) < middle < max(x0, x1))
        boxes.extend((left, low, right, high) for low, high in zip(heights[0::2], heights[1::2]))
    return boxes


def area(boxes):
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)


def read_abstract(path):
    """Size, pins and obstructions of the one macro in a LEF file."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^\s*MACRO (\S+)(.*?)^\s*END \1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    abstract = {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "pins": {}, "obstructions": []}
    pin = None
    section = None
    layer = None
    for line in body.split("\n"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            abstract["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
            layer = None
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] in abstract["pins"]:
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and section in ("pin", "obs"):
            values = [float(v) for v in words[1:] if v != "MASK"]
            points = list(zip(values[0::2], values[1::2]))
            shape = (layer, words[0], points)
            if section == "pin":
                pin["shapes"].append(shape)
            else:
                abstract["obstructions"].append(shape)
    return abstract


def shape_boxes(shape):
    _, kind, points = shape
    if kind == "RECT":
        (x0, y0), (x1, y1) = points
        return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    return polygon_boxes(points)


def read_def_pins(path):
    """Die and pins of a DEF file; the rest of it is skipped."""
    lines = []
    with open(path) as handle:
        in_pins = False
        for line in handle:
            if line.startswith(("UNITS", "DIEAREA")) or in_pins:
                lines.append(line)
            if line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
    text = "".join(lines)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = {}
    for entry in text.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        direction = re.search(r"DIRECTION (\w+)", rest)
        use = re.search(r"USE (\w+)", rest)
        shapes = []
        for port in re.split(r"\+\s+PORT", rest):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            origin = (int(place.group(1)) / units, int(place.group(2)) / units)
            for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+)(?:\s+MASK \d+)?(?:\s+SPACING \d+)?\s+"
                                                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                     port):
                box = transform(tuple(int(v) / units for v in (x0, y0, x1, y1)), (0, 0), place.group(3), 0, 0)
                shapes.append((layer, (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2],
                                       origin[1] + box[3])))
        pins[name.replace("\\", "")] = {"direction": direction.group(1) if direction else None,
                                        "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return pins


class Checker:
    def __init__(self, abstract, def_pins, settings):
        self.abstract = abstract
        self.def_pins = def_pins
        self.width = settings["die_width"]
        self.height = settings["die_height"]
        self.notch = (settings["notch_x"], settings["notch_y"], self.width, self.height)
        self.outline = [(0, 0), (0, self.height), (self.notch[0], self.height), (self.notch[0], self.notch[1]),
                        (self.width, self.notch[1]), (self.width, 0)]
        self.failures = 0

    def result(self, name, faults, passed_detail):
        print(f"check {name:<12} {'FAIL' if faults else 'PASS'}  {'; '.join(faults[:4]) or passed_detail}"
              + (f" (and {len(faults) - 4} more)" if len(faults) > 4 else ""))
        if faults:
            self.failures += 1

    def shapes(self):
        for name, pin in self.abstract["pins"].items():
            for shape in pin["shapes"]:
                yield f"pin {name}", shape
        for shape in self.abstract["obstructions"]:
            yield "obstruction", shape

    # The L on the OVERLAP layer
    def check_outline(self):
        faults = []
        size = self.abstract["size"]
        if size is None or abs(size[0] - self.width) > SLACK or abs(size[1] - self.height) > SLACK:
            faults.append(f"SIZE {size} is not the bounding box {self.width} x {self.height}")
        overlap = [shape for shape in self.abstract["obstructions"] if shape[0] == "OVERLAP"]
        if not overlap:
            faults.append("no OVERLAP shape, so the chip sees a rectangle")
        else:
            boxes = [box for shape in overlap for box in shape_boxes(shape)]
            crossing = any(overlaps(a, b) for index, a in enumerate(boxes) for b in boxes[index + 1:])
            outside = [box for box in boxes if not any(
                box[0] >= part[0] - SLACK and box[1] >= part[1] - SLACK and box[2] <= part[2] + SLACK
                and box[3] <= part[3] + SLACK for part in polygon_boxes(self.outline))]
            if crossing or outside or abs(area(boxes) - area(polygon_boxes(self.outline))) > 1e-3:
                faults.append(f"OVERLAP covers {area(boxes):.0f} um2, not the L of "
                              f"{area(polygon_boxes(self.outline)):.0f} um2")
        self.result("outline", faults, f"OVERLAP is the L of {self.width:g} x {self.height:g} um, "
                                       f"notch at ({self.notch[0]:g}, {self.notch[1]:g})")

    # Nothing of the block in the notch or outside its bounding box
    def check_notch(self):
        faults = []
        die = (0, 0, self.width, self.height)
        for owner, shape in self.shapes():
            for box in shape_boxes(shape):
                if overlaps(box, self.notch):
                    faults.append(f"{owner} on {shape[0]} at {box} reaches into the notch")
                    break
                if not (box[0] >= -SLACK and box[1] >= -SLACK and box[2] <= die[2] + SLACK
                        and box[3] <= die[3] + SLACK):
                    faults.append(f"{owner} on {shape[0]} at {box} leaves the die")
                    break
        count = sum(1 for _ in self.shapes())
        self.result("notch", faults, f"none of {count} shapes in the notch")

    # TopMetal2 belongs to the chip
    def check_chip_layers(self):
        faults = list(dict.fromkeys(f"{owner} on {shape[0]}" for owner, shape in self.shapes()
                                    if shape[0] in CHIP_LAYERS))
        self.result("chip_layers", faults, f"no shape on {' or '.join(sorted(CHIP_LAYERS))}")

    # Signal pins on the west and south edges only
    def edges(self, box):
        touched = set()
        if box[0] <= SLACK:
            touched.add("west")
        if box[1] <= SLACK:
            touched.add("south")
        if box[2] >= self.width - SLACK:
            touched.add("east")
        if box[3] >= self.height - SLACK:
            touched.add("north")
        if (abs(box[2] - self.notch[0]) <= SLACK and box[3] > self.notch[1]) or (
                abs(box[3] - self.notch[1]) <= SLACK and box[2] > self.notch[0]):
            touched.add("notch")
        return touched

    def check_pin_edges(self):
        faults = []
        counts = {edge: 0 for edge in sorted(PIN_EDGES)}
        for name, pin in sorted(self.abstract["pins"].items()):
            if pin["use"] in SUPPLY:
                continue
            touched = set()
            for shape in pin["shapes"]:
                for box in shape_boxes(shape):
                    touched |= self.edges(box)
            if not pin["shapes"]:
                faults.append(f"{name} has no shape")
            elif touched - PIN_EDGES:
                faults.append(f"{name} on the {' and '.join(sorted(touched - PIN_EDGES))} edge")
            elif not touched:
                faults.append(f"{name} is on no edge")
            else:
                counts[sorted(touched)[0]] += 1
        self.result("pin_edges", faults, ", ".join(f"{count} on the {edge} edge" for edge, count in counts.items()))

    # The same pins, layers and places as the routed DEF
    def check_pins_def(self):
        faults = []
        lef_pins = self.abstract["pins"]
        for name in sorted(set(self.def_pins) - set(lef_pins)):
            faults.append(f"{name} missing from the abstract")
        for name in sorted(set(lef_pins) - set(self.def_pins)):
            faults.append(f"{name} not in the DEF")
        for name in sorted(set(lef_pins) & set(self.def_pins)):
            lef_pin, def_pin = lef_pins[name], self.def_pins[name]
            lef_shapes = sorted((layer, tuple(round(v, 3) for v in box))
                                for layer, kind, points in lef_pin["shapes"]
                                for box in shape_boxes((layer, kind, points)))
            def_shapes = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in def_pin["shapes"])
            if lef_shapes != def_shapes:
                moved = sorted(set(lef_shapes) ^ set(def_shapes))
                faults.append(f"{name}: abstract {[s for s in moved if s in lef_shapes][:1]}, "
                              f"DEF {[s for s in moved if s in def_shapes][:1]}")
            elif def_pin["direction"] and lef_pin["direction"] != def_pin["direction"]:
                faults.append(f"{name} is {lef_pin['direction']} in the abstract, {def_pin['direction']} in the DEF")
        self.result("pins_def", faults, f"{len(lef_pins)} pins with the DEF's layers and shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--outline", required=True, help="outline settings (die_width, notch_x, ...)")
    parser.add_argument("--only", choices=CHECKS, action="append", help="run only these checks")
    args = parser.parse_args()

    try:
        abstract = read_abstract(args.lef)
        def_pins = read_def_pins(args.def_file)
        settings = read_settings(args.outline)
        checker = Checker(abstract, def_pins, settings)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"check_lef.py: cannot read the inputs: {error}")
        return 1
    for name in args.only or CHECKS:
        getattr(checker, f"check_{name}")()
    print(f"check_lef.py: {checker.failures} of {len(args.only or CHECKS)} checks failed on {args.lef}")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
