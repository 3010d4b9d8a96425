#!/usr/bin/env python3
"""Hold the supply grid's currents from the static IR analysis to the DC
current limits of the technology LEF."""

import argparse
import collections
import csv
import os
import re
import sys

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 10.0
PIN_BIN_UM = 5.0
PIN_MARGIN_UM = 1.0
KINDS = ["grid", "feed bound", "cell pins", "macro pins"]

# The analysis merges a via's node into a neighbouring node of the same shape
# when the two lie closer than its node pitch, so a via row can name a point a
# few microns off the array. A row is matched to arrays within this reach.
VIA_REACH_UM = 10.0


class CheckError(Exception):
    pass


def perpendicular_extent(rect, start, end):
    """Width of rect across the direction from start to end."""
    width = rect[2] - rect[0]
    height = rect[3] - rect[1]
    if start[1] == end[1] and start[0] != end[0]:
        return height
    if start[0] == end[0] and start[1] != end[1]:
        return width
    return min(width, height)


def contains(rect, point):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def excess(rect, point):
    """How far point lies outside rect, in each axis summed."""
    dx = max(rect[0] - point[0], 0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0, point[1] - rect[3])
    return dx + dy


class Index:
    """Rectangles by layer on a square grid of bins."""

    def __init__(self, step):
        self.step = step
        self.bins = collections.defaultdict(list)

    def add(self, layer, rect, item):
        step = self.step
        for bx in range(rect[0] // step, rect[2] // step + 1):
            for by in range(rect[1] // step, rect[3] // step + 1):
                self.bins[(layer, bx, by)].append((rect, item))

    def near(self, layer, point):
        return self.bins.get((layer, point[0] // self.step, point[1] // self.step), ())

    def at(self, layer, point):
        return [item for rect, item in self.near(layer, point) if contains(rect, point)]


# Technology LEF

def read_limits(path):
    limits = {}
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        value = None
        if density:
            try:
                value = float(density.group(1))
            except ValueError:
                value = "table"
        limits[name] = {"type": kind.group(1) if kind else None, "limit": value}
    return limits


def read_lef_vias(path, units):
    """Fixed vias of a LEF: layers in order and cut count."""
    vias = {}
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
        layers = {}
        current = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
            if token.group(1):
                current = token.group(1)
                layers.setdefault(current, [])
            elif current:
                layers[current].append(tuple(round(float(v) * units) for v in token.groups()[1:]))
        vias[name] = layers
    return vias


def read_cell_pins(paths, units):
    """Supply pin boxes, class and size of each cell and macro."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"#.*", "", handle.read())
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            cell_class = re.search(r"\bCLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                boxes = []
                layer = None
                for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                         pin_body):
                    if token.group(1):
                        layer = token.group(1)
                    elif layer:
                        boxes.append((layer, tuple(round(float(v) * units) for v in token.groups()[1:])))
                pins[pin] = boxes
            cells[name] = {"class": cell_class.group(1) if cell_class else "CORE",
                           "size": (round(float(size.group(1)) * units), round(float(size.group(2)) * units))
                           if size else (0, 0),
                           "pins": pins}
    return cells


def place_box(box, location, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    corners = {
        "N": (x0, y0, x1, y1),
        "S": (width - x1, height - y1, width - x0, height - y0),
        "FN": (width - x1, y0, width - x0, y1),
        "FS": (x0, height - y1, x1, height - y0),
        "W": (height - y1, x0, height - y0, x1),
        "E": (y0, width - x1, y1, width - x0),
        "FW": (y0, x0, y1, x1),
        "FE": (height - y1, width - x1, height - y0, width - x0),
    }[orient]
    return (location[0] + corners[0], location[1] + corners[1],
            location[0] + corners[2], location[1] + corners[3])


# DEF

class Layout:
    def __init__(self, path):
        self.units = 1000
        self.via_defs = {}
        self.components = []
        self.pins = collections.defaultdict(list)
        self.wires = collections.defaultdict(list)
        self.vias = collections.defaultdict(list)
        self.net_pins = collections.defaultdict(set)
        self.wired = set()
        self._read(path)

    def _read(self, path):
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    statement = []
                    continue
                if section == "SPECIALNETS":
                    self._special_line(words)
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    {"VIAS": self._via_def, "COMPONENTS": self._component, "PINS": self._pin}[section](statement)
                    statement = []

    def _number(self, word, last):
        return last if word == "*" else int(word)

    def _via_def(self, words):
        name = words[1]
        fields = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                values = []
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    values.append(words[index])
                    index += 1
                fields.setdefault(key, []).append(values)
            else:
                index += 1
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"][0]
            cut_x, cut_y = map(int, fields["CUTSIZE"][0])
            space_x, space_y = map(int, fields["CUTSPACING"][0])
            bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"][0])
            rows, cols = map(int, fields.get("ROWCOL", [["1", "1"]])[0])
            origin_x, origin_y = map(int, fields.get("ORIGIN", [["0", "0"]])[0])
            offsets = list(map(int, fields.get("OFFSET", [["0", "0", "0", "0"]])[0]))
            half_x = (cols * cut_x + (cols - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            self.via_defs[name] = {
                "bottom": bottom, "cut": cut, "top": top, "cuts": rows * cols,
                "bottom_box": (origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                               origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y),
                "top_box": (origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
                            origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y),
            }
        elif "RECT" in fields:
            layers = collections.defaultdict(list)
            for values in fields["RECT"]:
                numbers = [int(v) for v in values[1:] if re.fullmatch(r"-?\d+", v)]
                layers[values[0]].append(tuple(numbers[:4]))
            self.via_defs[name] = {"layers": dict(layers)}
        else:
            raise CheckError(f"via {name} of the DEF has neither a rule nor shapes")

    def _component(self, words):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        if place:
            self.components.append((words[1], words[2], (int(place.group(1)), int(place.group(2))),
                                    place.group(3)))

    def _pin(self, words):
        text = " ".join(words)
        net = re.search(r"\+ NET (\S+)", text)
        if not net:
            return
        for port in re.split(r"\+ PORT", text):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            location = (int(place.group(1)), int(place.group(2)))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = place_box((int(x0), int(y0), int(x1), int(y1)), (0, 0), place.group(3), (0, 0))
                self.pins[net.group(1)].append((layer, (box[0] + location[0], box[1] + location[1],
                                                        box[2] + location[0], box[3] + location[1])))

    def _special_line(self, words):
        if words[0] == "-":
            self.net = words[1]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words)):
                if instance == "*":
                    self.net_pins[self.net].add(pin)
            return
        if words[0] == "NEW":
            start = 1
        elif words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            start = 3 if words[1] == "SHIELD" else 2
        elif words[0] == "(" and self.net not in self.wired:
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words)):
                if instance == "*":
                    self.net_pins[self.net].add(pin)
            return
        elif words[0] == "(":
            raise CheckError(f"special net {self.net} has a wire on more than one line")
        elif words[0] == "+":
            if words[1] in ("RECT", "POLYGON"):
                raise CheckError(f"special net {self.net} holds a {words[1]} shape, which this check does not read")
            return
        else:
            return
        self.wired.add(self.net)
        layer = words[start]
        width = int(words[start + 1])
        points = []
        via = None
        index = start + 2
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                last = points[-1] if points else (0, 0)
                points.append((self._number(values[0], last[0]), self._number(values[1], last[1])))
                index = end + 1
            elif word == "+":
                if words[index + 1] in ("RECT", "POLYGON"):
                    raise CheckError(f"special net {self.net} holds a {words[index + 1]} shape, "
                                     "which this check does not read")
                index += 3
            elif word == ";":
                index += 1
            elif word == "DO":
                raise CheckError(f"special net {self.net} places a via array with DO, which this check does not read")
            else:
                via = word
                index += 1
        if via:
            self.vias[self.net].append((via, points[-1]))
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            elif x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                raise CheckError(f"special net {self.net} has a diagonal wire on {layer}")
            self.wires[self.net].append((layer, width, box))


# The grid of one net

class Grid:
    def __init__(self, layout, net, limits, lef_vias, cells):
        self.net = net
        self.layer_types = {name: value["type"] for name, value in limits.items()}
        self.layer_order = {name: index for index, name in enumerate(limits)}
        self.units = layout.units
        step = round(BIN_UM * layout.units)
        self.shapes = Index(step)
        self.layers = set()
        self.arrays = []
        for layer, width, box in layout.wires[net]:
            self.shapes.add(layer, box, ("wire", box, width, layer))
            self.layers.add(layer)
        self.pin_layers = set()
        for layer, box in layout.pins[net]:
            self.shapes.add(layer, box, ("pin", box, min(box[2] - box[0], box[3] - box[1]), layer))
            self.layers.add(layer)
            self.pin_layers.add(layer)

        self.via_metal = Index(step)
        self.via_reach = Index(step)
        reach = round(VIA_REACH_UM * layout.units)
        for name, (x, y) in layout.vias[net]:
            via = self._via(name, layout, lef_vias)
            bottom = self._shift(via["bottom_box"], x, y)
            top = self._shift(via["top_box"], x, y)
            array = {"name": name, "center": (x, y), "cuts": via["cuts"], "bottom": bottom, "top": top,
                     "layers": (via["bottom"], via["cut"], via["top"]), "rows": []}
            array["bottom_shapes"] = {id(item) for _, item in self._touching(via["bottom"], bottom)}
            touching = self._touching(via["top"], top)
            array["top_shapes"] = {id(item) for _, item in touching}
            array["top_wires"] = [item for _, item in touching if item[0] == "wire"]
            self.arrays.append(array)
            self.layers.update(array["layers"])
            self.via_metal.add(via["bottom"], bottom, ("via metal", bottom, None, via["bottom"]))
            self.via_metal.add(via["top"], top, ("via metal", top, None, via["top"]))
            both = (min(bottom[0], top[0]) - reach, min(bottom[1], top[1]) - reach,
                    max(bottom[2], top[2]) + reach, max(bottom[3], top[3]) + reach)
            self.via_reach.add((via["bottom"], via["top"]), both, array)

        # Cells and macros of the net, for pieces that run into their pins
        self.cells = cells
        self.pin_names = layout.net_pins[net]
        self.placed = Index(step * 2)
        margin = round(PIN_MARGIN_UM * layout.units)
        for name, master, location, orient in layout.components:
            cell = cells.get(master)
            if cell is None or not any(pin in cell["pins"] for pin in self.pin_names):
                continue
            width, height = cell["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (location[0] - margin, location[1] - margin,
                   location[0] + width + margin, location[1] + height + margin)
            self.placed.add("cell", box, (name, master, location, orient))
        self.pin_boxes = Index(round(PIN_BIN_UM * layout.units))
        self.loaded_areas = set()
        self.loaded_cells = set()

    def release(self):
        self.shapes = self.via_metal = self.via_reach = self.placed = self.pin_boxes = None
        self.arrays = []

    @staticmethod
    def _shift(box, x, y):
        return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)

    def _via(self, name, layout, lef_vias):
        if name in layout.via_defs and "cuts" in layout.via_defs[name]:
            return layout.via_defs[name]
        layers = layout.via_defs.get(name, {}).get("layers") or lef_vias.get(name)
        if not layers:
            raise CheckError(f"via {name} of net {self.net} is defined in neither the DEF nor the LEF")
        return self._fixed_via(name, layers)

    def _fixed_via(self, name, layers):
        names = list(layers)
        cut = [layer for layer in names if self.layer_types.get(layer) == "CUT"]
        metal = [layer for layer in names if self.layer_types.get(layer) == "ROUTING"]
        if len(cut) != 1 or len(metal) != 2:
            raise CheckError(f"via {name} does not have one cut layer between two metals")
        order = sorted(metal, key=self.layer_order.get)

        def bound(boxes):
            return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                    max(b[2] for b in boxes), max(b[3] for b in boxes))
        return {"bottom": order[0], "cut": cut[0], "top": order[1], "cuts": len(layers[cut[0]]),
                "bottom_box": bound(layers[order[0]]), "top_box": bound(layers[order[1]])}

    def _touching(self, layer, box):
        found = {}
        for bx in range(box[0] // self.shapes.step, box[2] // self.shapes.step + 1):
            for by in range(box[1] // self.shapes.step, box[3] // self.shapes.step + 1):
                for rect, item in self.shapes.bins.get((layer, bx, by), ()):
                    if overlaps(rect, box):
                        found[id(item)] = (rect, item)
        return list(found.values())

    def component_pins(self, layer, point):
        area = (layer, point[0] // self.placed.step, point[1] // self.placed.step)
        if area not in self.loaded_areas:
            self.loaded_areas.add(area)
            for _, (name, master, location, orient) in self.placed.near("cell", point):
                if (layer, name) in self.loaded_cells:
                    continue
                self.loaded_cells.add((layer, name))
                cell = self.cells[master]
                kind = "macro pins" if cell["class"] == "BLOCK" else "cell pins"
                for pin in self.pin_names:
                    for pin_layer, box in cell["pins"].get(pin, ()):
                        if pin_layer == layer:
                            placed = place_box(box, location, orient, cell["size"])
                            self.pin_boxes.add(layer, placed, (kind, placed))
        return [(item[1], item[0]) for item in self.pin_boxes.at(layer, point)]


class Check:
    def __init__(self, limits):
        self.limits = limits
        self.worst = {}
        self.counts = collections.Counter()
        self.unmatched = collections.defaultdict(list)
        self.via_notes = {}

    def record(self, net, layer, kind, density, place, detail):
        key = (net, layer, kind)
        self.counts[key] += 1
        if key not in self.worst or density > self.worst[key][0]:
            self.worst[key] = (density, place, detail)

    def run(self, grid, path):
        units = grid.units
        via_rows = []
        wire_rows = 0
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or [column.strip() for column in header] != COLUMNS:
                raise CheckError(f"{path}: header is not {','.join(COLUMNS)}")
            for number, row in enumerate(reader, start=2):
                if len(row) != 7:
                    raise CheckError(f"{path}:{number}: expected 7 fields, found {len(row)}")
                try:
                    start = (round(float(row[1]) * units), round(float(row[2]) * units))
                    end = (round(float(row[4]) * units), round(float(row[5]) * units))
                    current = abs(float(row[6]))
                except ValueError:
                    raise CheckError(f"{path}:{number}: unreadable number in {','.join(row)}")
                for layer in (row[0], row[3]):
                    if layer not in self.limits:
                        raise CheckError(f"{path}:{number}: layer {layer} is not in the technology LEF")
                if row[0] == row[3]:
                    wire_rows += 1
                    self.wire_piece(grid, row[0], start, end, current, number)
                else:
                    via_rows.append((number, row[0], start, row[3], end, current))
        if not via_rows and not wire_rows:
            raise CheckError(f"{path}: no rows")
        self.via_pieces(grid, via_rows)

    def wire_piece(self, grid, layer, start, end, current, number):
        middle = ((start[0] + end[0]) / 2 / grid.units, (start[1] + end[1]) / 2 / grid.units)
        for index in (grid.shapes, grid.via_metal):
            candidates = [item for item in index.at(layer, start) if contains(item[1], end)]
            if candidates:
                width = max(perpendicular_extent(item[1], start, end) for item in candidates) / grid.units
                kind = candidates[0][0]
                self.record(grid.net, layer, "grid", current * 1000 / width, middle,
                            f"{width:.2f} um {'wire' if kind == 'wire' else kind}")
                return

        # Pieces of cell and macro pins, which the analysis merges with the grid
        widths = []
        kinds = set()
        for point in (start, end):
            pins = grid.component_pins(layer, point)
            shapes = [(item[1], None) for item in grid.shapes.at(layer, point)]
            shapes += [(item[1], None) for item in grid.via_metal.at(layer, point)]
            if not pins and not shapes:
                self.unmatched[grid.net].append((number, layer, start, end, current))
                return
            kinds.update(kind for _, kind in pins)
            widths.append(max(perpendicular_extent(box, start, end) for box, _ in pins + shapes))
        if not kinds:
            self.unmatched[grid.net].append((number, layer, start, end, current))
            return
        width = min(widths) / grid.units
        kind = "macro pins" if "macro pins" in kinds else "cell pins"
        self.record(grid.net, layer, kind, current * 1000 / width, middle, f"{width:.2f} um of pin")

    def via_pieces(self, grid, rows):
        matched = []
        for number, bottom, start, top, end, current in rows:
            best = None
            below = {id(item) for item in grid.shapes.at(bottom, start)}
            above = {id(item) for item in grid.shapes.at(top, end)}
            for rect, array in grid.via_reach.near((bottom, top), start):
                if not (contains(rect, start) and contains(rect, end)):
                    continue
                on_shapes = ((contains(array["bottom"], start) or bool(below & array["bottom_shapes"]))
                             + (contains(array["top"], end) or bool(above & array["top_shapes"])))
                offset = excess(array["bottom"], start) + excess(array["top"], end)
                distance = (abs(start[0] - array["center"][0]) + abs(start[1] - array["center"][1])
                            + abs(end[0] - array["center"][0]) + abs(end[1] - array["center"][1]))
                score = (-on_shapes, offset, distance)
                if best is None or score < best[0]:
                    best = (score, array)
            if best is None:
                self.unmatched[grid.net].append((number, f"{bottom}-{top}", start, end, current))
                continue
            best[1]["rows"].append(current)
            matched.append((best[1], current, best[0][1]))

        # Each row of an array stands for an equal share of its cuts
        notes = collections.defaultdict(lambda: {"rows": 0, "arrays": set(), "per_array": collections.Counter(),
                                                 "offset": 0, "max_offset": 0})
        for array, current, offset in matched:
            cut = array["layers"][1]
            share = len(array["rows"])
            per_cut = current * 1000 * share / array["cuts"]
            place = (array["center"][0] / grid.units, array["center"][1] / grid.units)
            self.record(grid.net, cut, "grid", per_cut, place, f"{array['cuts']} cuts {array['name']}")
            note = notes[cut]
            note["rows"] += 1
            note["arrays"].add(id(array))
            if offset:
                note["offset"] += 1
                note["max_offset"] = max(note["max_offset"], offset / grid.units)
        for array in grid.arrays:
            note = notes[array["layers"][1]]
            note["per_array"][len(array["rows"])] += 1
        self.via_notes[grid.net] = dict(notes)

        # Straps of the pin layer, each as if fed at one end
        sums = {}
        for array, current, _ in matched:
            if array["layers"][2] in grid.pin_layers:
                for item in array["top_wires"]:
                    total = sums.setdefault(id(item), [item, 0.0, 0])
                    total[1] += current
                    total[2] += 1
        for (_, box, width, layer), current, count in sums.values():
            width = width / grid.units
            place = ((box[0] + box[2]) / 2 / grid.units, (box[1] + box[3]) / 2 / grid.units)
            self.record(grid.net, layer, "feed bound", current * 1000 / width, place,
                        f"{width:.2f} um strap, {count} arrays")


def format_report(check, grids, sources):
    lines = ["Current density of the supply grid", ""]
    lines += [f"{label:<9}{value}" for label, value in sources]
    lines += ["",
              "Limits are the technology LEF's DCCURRENTDENSITY AVERAGE, in mA per um of width on metal",
              "and mA per cut on cut layers. A via row's current is shared by the cuts of its array.",
              "The analysis feeds each net over its pins, so it finds next to no current along the",
              "straps under them. The strap sums charge each such strap with all the current of its",
              "vias, as if it were fed at one end.", ""]
    header = f"{'net':<5}{'layer':<11}{'shapes':<12}{'rows':>8}  {'worst':>10}  {'unit':<7}{'limit':>6}" \
             f"  {'ratio':>6}  {'at (um)':<22}{'on':<38}verdict"
    lines += [header, "-" * len(header)]
    failed = False
    layer_order = {name: index for index, name in enumerate(check.limits)}
    for net, grid in grids.items():
        keys = sorted({(net, layer, "grid") for layer in grid.layers}
                      | {key for key in check.counts if key[0] == net},
                      key=lambda key: (layer_order.get(key[1], 0), KINDS.index(key[2])))
        for _, layer, kind in keys:
            limit = check.limits[layer]["limit"]
            cut = check.limits[layer]["type"] == "CUT"
            unit = "mA/cut" if cut else "mA/um"
            rows = check.counts[(net, layer, kind)]
            shapes = {"grid": "via arrays" if cut else "wires", "feed bound": "strap sums"}.get(kind, kind)
            if limit is None or limit == "table":
                reason = "no DC current limit" if limit is None else "a table limit, which is not read"
                lines.append(f"{net:<5}{layer:<11}{shapes:<12}{rows:>8}  {layer} has {reason} in the LEF   FAIL")
                failed = True
                continue
            if rows == 0:
                lines.append(f"{net:<5}{layer:<11}{shapes:<12}{rows:>8}  {'-':>10}  {unit:<7}{limit:>6g}"
                             f"  {'-':>6}  {'no rows in the analysis':<60}PASS")
                continue
            density, place, detail = check.worst[(net, layer, kind)]
            ratio = density / limit
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            failed |= verdict == "FAIL"
            at = f"({place[0]:.2f}, {place[1]:.2f})"
            lines.append(f"{net:<5}{layer:<11}{shapes:<12}{rows:>8}  {density:>10.4g}  {unit:<7}{limit:>6g}"
                         f"  {ratio:>6.3f}  {at:<22}{detail:<38}{verdict}")

    lines += ["", "Via rows"]
    for net, notes in check.via_notes.items():
        for cut in sorted(notes, key=lambda name: layer_order.get(name, 0)):
            note = notes[cut]
            spread = ", ".join(f"{count} with {rows}" for rows, count in sorted(note["per_array"].items()))
            lines.append(f"{net:<5}{cut:<11}{note['rows']} rows on {len(note['arrays'])} arrays; "
                         f"arrays by rows: {spread}; {note['offset']} rows name a node off their array, "
                         f"by up to {note['max_offset']:.2f} um")

    lines += ["", "Rows matched to no grid shape, cell pin or macro pin"]
    for net in grids:
        rows = check.unmatched.get(net, [])
        lines.append(f"{net:<5}{len(rows)} rows{'':<58}{'FAIL' if rows else 'PASS'}")
        for number, layer, start, end, current in rows[:10]:
            lines.append(f"     line {number}: {layer} ({start[0] / grids[net].units:.3f}, "
                         f"{start[1] / grids[net].units:.3f}) to ({end[0] / grids[net].units:.3f}, "
                         f"{end[1] / grids[net].units:.3f}), {current:.3e} A")
        failed |= bool(rows)

    lines += ["", f"current density {'FAIL' if failed else 'PASS'}"]
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--currents", nargs="+", required=True, help="NET.current.csv files of the IR analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the current limits")
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEF files")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.tech_lef] + args.lef + args.currents:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        limits = read_limits(args.tech_lef)
        layout = Layout(args.def_file)
        lef_vias = read_lef_vias(args.tech_lef, layout.units)
        cells = read_cell_pins(args.lef, layout.units)

        check = Check(limits)
        grids = {}
        for path in args.currents:
            net = os.path.basename(path).split(".")[0]
            if net not in layout.wires and net not in layout.vias:
                raise CheckError(f"{path}: net {net} has no special wiring in {args.def_file}")
            grids[net] = Grid(layout, net, limits, lef_vias, cells)
            for layer in grids[net].layers:
                if layer not in limits:
                    raise CheckError(f"layer {layer} of net {net} is not in {args.tech_lef}")
            check.run(grids[net], path)
            grids[net].release()

        sources = [("DEF", args.def_file), ("LEF", args.tech_lef)] + [("currents", path) for path in args.currents]
        lines, failed = format_report(check, grids, sources)
    except CheckError as error:
        lines, failed = [f"Error: {error}", "current density FAIL"], True

    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
