#!/usr/bin/env python3
"""Hold a placed DEF of saic_eq and the flow's settings to the floorplan and
scan targets.

Each check prints one line, PASS, FAIL or INFO, and the script exits with 1
if any check fails. Utilization is only reported until the outline is frozen
(outline_frozen in flow/outline.tcl), and then held to the target.
"""

import argparse
import re
import sys

from layout_data import Def, Lef, read_settings, transform

ASPECT = 0.75
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.45
UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 2.0
MACRO_CHANNEL = 40.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STRAP_LAYERS = ["Metal5", "TopMetal1"]
SUPPLY_PIN_LAYERS = ["TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
FILL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
CORE_CHAINS = 7
AXI_CHAINS = 1
RESET_PORTS = ("core_rst_n", "axi_rst_n")
REGISTER_MASTERS = ("sg13g2_sdf", "sg13g2_df")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
PASS_THROUGH = {"A": "X"}
INVERTING = {"A": "Y"}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, outer, slack=1e-3):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def shrunk_area(points, margin):
    """Area of a rectilinear polygon with every edge moved inwards."""
    perimeter = 0.0
    turns = 0
    count = len(points)
    sign = 1 if sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) > 0 else -1
    for index in range(count):
        (x0, y0), (x1, y1), (x2, y2) = points[index - 1], points[index], points[(index + 1) % count]
        perimeter += abs(x2 - x1) + abs(y2 - y1)
        cross = (x1 - x0) * (y2 - y1) - (y1 - y0) * (x2 - x1)
        turns += 1 if cross * sign > 0 else -1
    return polygon_area(points) - perimeter * margin + turns * margin * margin


def read_used_spares(path):
    """Spare cells and their masters from the eco_spares list of an ECO script."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*set\s+eco_spares\s+\{([^{}]*)\}", text, re.M)
    if not match:
        raise ValueError(f"{path} sets no eco_spares list")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise ValueError(f"eco_spares of {path} is not a list of cells and masters")
    spares = dict(zip(words[0::2], words[1::2]))
    if len(spares) != len(words) // 2:
        raise ValueError(f"eco_spares of {path} names a cell twice")
    return spares


class Checker:
    def __init__(self, layout, lef, settings, used_spares=None):
        self.layout = layout
        self.lef = lef
        self.settings = settings
        self.used_spares = used_spares or {}
        self.failures = 0
        self.width = settings["die_width"]
        self.height = settings["die_height"]
        self.notch = (settings["notch_x"], settings["notch_y"], self.width, self.height)
        self.margin = settings["core_margin"]
        self.pin_of = {}
        for net_name, net in layout.nets.items():
            for inst, pin in net["connections"]:
                self.pin_of[(inst, pin)] = net_name
        for pin_name, pin in layout.pins.items():
            self.pin_of[("PIN", pin_name)] = pin["net"]

    def result(self, name, passed, detail, info=False):
        state = "INFO" if info else ("PASS" if passed else "FAIL")
        print(f"check {name:<16} {state}  {detail}")
        if not passed and not info:
            self.failures += 1

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def cell(self, inst):
        return self.lef.cells.get(self.master(inst))

    def box(self, inst):
        component = self.layout.components[inst]
        cell = self.cell(inst)
        if cell is None or component["location"] is None:
            return None
        return transform((0, 0, cell["width"], cell["height"]), component["location"],
                         component["orient"], cell["width"], cell["height"])

    def is_macro(self, inst):
        cell = self.cell(inst)
        return cell is not None and cell["class"].startswith("BLOCK")

    # Outline and rows
    def check_outline(self):
        faults = []
        expected = [(0, 0), (self.width, 0), (self.width, self.notch[1]), (self.notch[0], self.notch[1]),
                    (self.notch[0], self.height), (0, self.height)]
        if sorted(self.layout.die) != sorted(expected):
            faults.append(f"die {self.layout.die} is not the L of the settings")
        if abs(self.height - ASPECT * self.width) > 0.01:
            faults.append(f"H {self.height} is not 0.75 W")
        if abs(self.width - self.notch[0] - NOTCH_WIDTH * self.width) > 0.5:
            faults.append("notch width is not 0.35 W")
        if abs(self.height - self.notch[1] - NOTCH_HEIGHT * self.height) > 0.5:
            faults.append("notch height is not 0.45 H")
        core_south = (self.margin, self.margin, self.width - self.margin, self.notch[1] - self.margin)
        core_west = (self.margin, self.margin, self.notch[0] - self.margin, self.height - self.margin)
        for row in self.layout.rows:
            box = (row["x"], row["y"], row["x"] + row["count_x"] * max(row["step_x"], 1e-9),
                   row["y"] + row["count_y"] * max(row["step_y"], 1e-9))
            site_height = self.settings["row_height"] if row["count_y"] == 1 else 0
            box = (box[0], box[1], box[2], row["y"] + site_height)
            if not (inside(box, core_south) or inside(box, core_west)):
                faults.append(f"row at ({row['x']:.2f}, {row['y']:.2f}) outside the L core")
                break
        self.result("outline", not faults, "; ".join(faults[:3]) or
                    f"{self.width:.0f} x {self.height:.0f} um L, {len(self.layout.rows)} rows in the core")

    def check_utilization(self):
        cell_area = 0.0
        macro_area = 0.0
        for inst in self.layout.components:
            cell = self.cell(inst)
            if cell is None:
                continue
            area = cell["width"] * cell["height"]
            if self.is_macro(inst):
                macro_area += area
            elif not cell["class"].startswith(("CORE SPACER", "CORE WELLTAP")):
                cell_area += area
        core_area = shrunk_area(self.layout.die, self.margin)
        utilization = 100 * (cell_area + macro_area) / core_area
        detail = (f"{utilization:.1f}% = ({cell_area:.0f} + {macro_area:.0f} um2) / {core_area:.0f} um2 of L core")
        if self.settings.get("outline_frozen", 0):
            passed = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
            self.result("utilization", passed, f"{detail}, target {UTILIZATION_TARGET} +- {UTILIZATION_TOLERANCE}")
        else:
            self.result("utilization", True, f"{detail}, outline not frozen", info=True)

    # Notch keep-out
    def check_notch(self):
        faults = []
        for inst in self.layout.components:
            box = self.box(inst)
            if box and overlaps(box, self.notch):
                faults.append(f"cell {inst}")
        for name, pin in self.layout.pins.items():
            for layer, box in pin["shapes"]:
                if overlaps(box, self.notch):
                    faults.append(f"pin {name} on {layer}")
        for nets in (self.layout.nets, self.layout.special_nets):
            for name, net in nets.items():
                for layer, _, _, box, via in net["segments"]:
                    touched = overlaps(box, self.notch) if via is None else (
                        self.notch[0] < box[0] < self.notch[2] and self.notch[1] < box[1] < self.notch[3])
                    if touched:
                        faults.append(f"{'via' if via else 'wire'} of {name} on {layer}")
                        break
        self.result("notch", not faults, "; ".join(faults[:4]) or "no cell, wire, strap or pin in the notch")

    # Pin sides
    def edge(self, box):
        slack = 1e-3
        if box[0] <= slack:
            return "west"
        if box[1] <= slack:
            return "south"
        if box[2] >= self.width - slack:
            return "east"
        if box[3] >= self.height - slack:
            return "north"
        if box[2] >= self.notch[0] - slack or box[3] >= self.notch[1] - slack:
            return "notch"
        return "inner"

    def check_pins(self):
        faults = []
        clock_pins = []
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if not pin["shapes"]:
                faults.append(f"{name} unplaced")
                continue
            _, box = pin["shapes"][0]
            edge = self.edge(box)
            wanted = "west" if name.startswith("s_axis_") else "south"
            if edge != wanted:
                faults.append(f"{name} on the {edge} edge, not the {wanted}")
            if name in ("core_clk", "axi_clk") + RESET_PORTS:
                clock_pins.append((name, (box[0] + box[2]) / 2))
        for name, x in clock_pins:
            if abs(x - self.width / 2) > 0.1 * self.width:
                faults.append(f"{name} at x = {x:.0f}, not near the middle of the south edge")
        self.result("pin_sides", not faults, "; ".join(faults[:4]) or
                    f"{len(self.layout.pins)} pins: sample stream west, the rest south")

    # Macros
    def check_macros(self):
        faults = []
        macros = [inst for inst in self.layout.components if self.is_macro(inst)]
        core_south = (self.margin, self.margin, self.width - self.margin, self.notch[1] - self.margin)
        core_west = (self.margin, self.margin, self.notch[0] - self.margin, self.height - self.margin)
        boxes = {inst: self.box(inst) for inst in macros}
        for inst in macros:
            component = self.layout.components[inst]
            orient = component["orient"]
            box = boxes[inst]
            if box is None:
                faults.append(f"{inst} unplaced")
                continue
            if component["status"] not in ("FIXED", "FIRM", "COVER"):
                faults.append(f"{inst} not fixed")
            if orient not in ("N", "FS"):
                faults.append(f"{inst} in {orient}, not R0 or MX")
                continue
            if not (inside(box, core_south) or inside(box, core_west)):
                faults.append(f"{inst} outside the L core")
            signal_rects = [rect for pin in self.cell(inst)["pins"].values() if pin["use"] == "SIGNAL"
                            for rect in pin["rects"]]
            if not signal_rects or max(rect[1] for rect in signal_rects) > 1.0:
                faults.append(f"{inst}: its pins are not all on the bottom edge of its LEF")
                continue
            if orient == "N":
                channel = (box[0], box[1] - MACRO_CHANNEL, box[2], box[1])
            else:
                channel = (box[0], box[3], box[2], box[3] + MACRO_CHANNEL)
            if not (inside(channel, core_south) or inside(channel, core_west)):
                faults.append(f"{inst}: its pin edge faces the core edge")
            for other in macros:
                if other != inst and boxes[other] and overlaps(channel, boxes[other]):
                    faults.append(f"{inst}: {other} in its {MACRO_CHANNEL:.0f} um pin channel")
                if other != inst and boxes[other] and overlaps(box, boxes[other]):
                    faults.append(f"{inst} overlaps {other}")
        self.result("macros", not faults and macros, "; ".join(faults[:4]) or
                    f"{len(macros)} macros in R0 or MX, pin edges facing {MACRO_CHANNEL:.0f} um channels")

    # Scan chains
    def driver(self, net_name):
        for inst, pin in self.net_connections(net_name):
            if inst == "PIN":
                if self.layout.pins[pin]["direction"] == "INPUT":
                    return inst, pin
                continue
            cell = self.cell(inst)
            if cell and cell["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return inst, pin
        return None

    def net_connections(self, net_name):
        net = self.layout.nets.get(net_name) or self.layout.special_nets.get(net_name)
        return net["connections"] if net else []

    def root(self, net_name, through_gates=False):
        """The port that drives a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            driver = self.driver(net_name)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = self.master(inst)
            if through_gates and master == self.settings["clock_gate_master"]:
                net_name = self.pin_of.get((inst, "CLK"))
                continue
            inputs = [p for p, data in self.cell(inst)["pins"].items()
                      if data["direction"] == "INPUT" and data["use"] == "SIGNAL" and (inst, p) in self.pin_of]
            if len(inputs) != 1:
                return None
            net_name = self.pin_of[(inst, inputs[0])]
        return None

    def loads(self, net_name):
        """Data loads of a net, through buffers and inverters."""
        found = []
        pending = [net_name]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen or name is None:
                continue
            seen.add(name)
            for inst, pin in self.net_connections(name):
                if inst == "PIN":
                    found.append(("PIN", pin))
                    continue
                cell = self.cell(inst)
                if cell is None or cell["pins"].get(pin, {}).get("direction") != "INPUT":
                    continue
                outputs = [p for p, data in cell["pins"].items() if data["direction"] == "OUTPUT"]
                inputs = [p for p, data in cell["pins"].items()
                          if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
                if len(inputs) == 1 and len(outputs) == 1:
                    pending.append(self.pin_of.get((inst, outputs[0])))
                else:
                    found.append((inst, pin))
        return found

    def check_scan(self):
        faults = []
        flops = {inst for inst, component in self.layout.components.items()
                 if component["master"].startswith("sg13g2_sdf")
                 and not inst.startswith(self.settings["spare_prefix"])}
        scan_gates = set()
        for inst, component in self.layout.components.items():
            if component["master"] == self.settings["scan_gate_master"]:
                ports = [pin for load, pin in self.loads(self.pin_of.get((inst, "X"))) if load == "PIN"]
                if any(port.startswith("scan_out[") for port in ports):
                    scan_gates.add(inst)
        chains = []
        index = 0
        while ("PIN", f"scan_in[{index}]") in self.pin_of:
            chain = []
            net_name = self.pin_of[("PIN", f"scan_in[{index}]")]
            ends = None
            while True:
                loads = [(inst, pin) for inst, pin in self.loads(net_name)
                         if pin == "SCD" or inst in scan_gates]
                if not loads and f"scan_out[{index}]" in [pin for inst, pin in self.loads(net_name)
                                                            if inst == "PIN"]:
                    faults.append(f"scan_out[{index}] is not gated by test_mode")
                    break
                if len(loads) != 1:
                    faults.append(f"chain {index} breaks after {len(chain)} flops ({len(loads)} scan loads)")
                    break
                inst, pin = loads[0]
                if pin != "SCD":
                    ends = inst
                    break
                if inst in chain:
                    faults.append(f"chain {index} loops at {inst}")
                    break
                chain.append(inst)
                net_name = self.pin_of.get((inst, "Q"))
            if ends is not None:
                out_net = self.pin_of.get((ends, "X"))
                port_loads = [pin for inst, pin in self.loads(out_net) if inst == "PIN"]
                other = [p for p in ("A", "B") if self.root(self.pin_of.get((ends, p))) == "test_mode"]
                if port_loads != [f"scan_out[{index}]"]:
                    faults.append(f"chain {index} ends on {port_loads}, not scan_out[{index}]")
                if not other:
                    faults.append(f"chain {index}: scan_out[{index}] is not gated by test_mode")
            chains.append(chain)
            index += 1

        domains = {"core_clk": 0, "axi_clk": 0}
        for number, chain in enumerate(chains):
            clocks = {self.root(self.pin_of.get((inst, "CLK")), through_gates=True) for inst in chain}
            if len(clocks) != 1 or not clocks <= set(domains):
                faults.append(f"chain {number} has clocks {sorted(map(str, clocks))}")
            else:
                domains[clocks.pop()] += 1
            if chain and self.root(self.pin_of.get((chain[-1], "RESET_B"))) in RESET_PORTS:
                faults.append(f"chain {number} ends on the synchronizer stage {chain[-1]}")
        if len(chains) != CORE_CHAINS + AXI_CHAINS:
            faults.append(f"{len(chains)} chains, not {CORE_CHAINS + AXI_CHAINS}")
        if domains != {"core_clk": CORE_CHAINS, "axi_clk": AXI_CHAINS}:
            faults.append(f"chains by clock {domains}")
        stitched = [inst for chain in chains for inst in chain]
        missing = flops - set(stitched)
        if missing:
            faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
        if len(stitched) != len(set(stitched)):
            faults.append("a flop is on two chains")
        if not flops:
            faults.append("no scan flops")
        lengths = "/".join(str(len(chain)) for chain in chains)
        self.result("scan", not faults, "; ".join(faults[:4]) or
                    f"{len(chains)} chains of {lengths} flops, {len(flops)} scan flops")

    # Layers
    def via_layers(self, via):
        return self.layout.vias.get(via) or self.lef.vias.get(via) or []

    def check_layers(self):
        faults = []
        for setting in ("signal_min_layer", "signal_max_layer", "pin_layer_south", "pin_layer_west"):
            if self.settings.get(setting) not in SIGNAL_LAYERS:
                faults.append(f"setting {setting} is {self.settings.get(setting)}")
        for name, pin in self.layout.pins.items():
            allowed = SUPPLY_PIN_LAYERS if pin["use"] in ("POWER", "GROUND") else SIGNAL_LAYERS
            for layer, _ in pin["shapes"]:
                if layer not in allowed:
                    faults.append(f"pin {name} on {layer}")
        for name, net in self.layout.nets.items():
            for layer, _, _, _, via in net["segments"]:
                layers = self.via_layers(via) if via else [layer]
                cut_allowed = SIGNAL_LAYERS + ["Via1", "Via2", "Via3", "Via4"]
                if any(item not in cut_allowed for item in layers):
                    faults.append(f"signal {name} on {layers}")
                    break
        for name, net in self.layout.special_nets.items():
            for layer, width, shape, _, via in net["segments"]:
                if via:
                    if any(item in CHIP_LAYERS for item in self.via_layers(via)):
                        faults.append(f"supply {name} via {via} reaches TopMetal2")
                        break
                elif not (layer in STRAP_LAYERS or (layer == "Metal1" and shape == "FOLLOWPIN")):
                    faults.append(f"supply {name} strap on {layer}")
                    break
        for layer, _, via in self.layout.fills:
            layers = self.via_layers(via) if via else [layer]
            if not layers or any(item not in FILL_LAYERS for item in layers):
                faults.append(f"fill {'via ' + via + ' ' if via else ''}on {', '.join(layers) or 'no known layer'}")
                break
        self.result("layers", not faults, "; ".join(faults[:4]) or
                    "signals on Metal1 to Metal5, supply straps on Metal5 and TopMetal1, "
                    f"{len(self.layout.fills)} fill shapes on Metal1 to TopMetal1, nothing on TopMetal2")

    # Spare cells
    def check_spares(self):
        prefix = self.settings["spare_prefix"]
        fanout = int(self.settings["spare_tie_fanout"])
        faults = []
        groups = {}
        area = 0.0
        rewired = 0
        for inst, master in self.used_spares.items():
            if inst not in self.layout.components or not inst.startswith(prefix):
                faults.append(f"ECO spare {inst} is not a spare cell of the layout")
            elif self.master(inst) != master:
                faults.append(f"ECO spare {inst} is {self.master(inst)}, not {master}")
        for inst in self.layout.components:
            if not inst.startswith(prefix):
                continue
            match = re.match(rf"{re.escape(prefix)}(\d+)_", inst)
            cell = self.cell(inst)
            box = self.box(inst)
            if not match or cell is None or box is None:
                faults.append(f"{inst}: {'no group number' if not match else 'unplaced or no LEF'}")
                continue
            groups.setdefault(int(match.group(1)), []).append(box)
            area += cell["width"] * cell["height"]
            if self.layout.components[inst]["status"] != "FIXED":
                faults.append(f"{inst} not fixed")
            for pin, data in cell["pins"].items():
                if data["direction"] != "INPUT" or data["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                net = self.pin_of.get((inst, pin))
                driver = self.driver(net) if net else None
                if net is None:
                    faults.append(f"{inst}/{pin} open")
                elif driver is None or driver[0] == "PIN" or self.master(driver[0]) not in TIE_CELLS:
                    if inst in self.used_spares and driver is not None:
                        rewired += 1
                    else:
                        faults.append(f"{inst}/{pin} on {net}, which no tie cell drives")
                elif len(self.net_connections(net)) - 1 > fanout:
                    faults.append(f"tie net {net} has {len(self.net_connections(net)) - 1} loads, over {fanout}")

        centres = [(sum(box[0] + box[2] for box in boxes) / 2 / len(boxes),
                    sum(box[1] + box[3] for box in boxes) / 2 / len(boxes)) for boxes in groups.values()]
        worst = (0.0, None)
        for inst, component in self.layout.components.items():
            if not component["master"].startswith(REGISTER_MASTERS) or inst.startswith(prefix):
                continue
            box = self.box(inst)
            if box is None or not centres:
                worst = (float("inf"), inst)
                break
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            nearest = min(abs(x - centre_x) + abs(y - centre_y) for centre_x, centre_y in centres)
            if nearest > worst[0]:
                worst = (nearest, inst)
        reach = self.settings["spare_reach"]
        if len(groups) < self.settings["spare_groups_min"]:
            faults.append(f"{len(groups)} groups, fewer than {self.settings['spare_groups_min']:.0f}")
        if worst[1] is None:
            faults.append("no registers")
        elif worst[0] > reach:
            faults.append(f"register {worst[1]} is {worst[0]:.0f} um from the nearest group, over {reach:.0f}")
        cells = sum(len(boxes) for boxes in groups.values())
        tied = "inputs tied"
        if self.used_spares:
            tied += f", but for {rewired} inputs of the {len(self.used_spares)} spares that the ECO uses"
        self.result("spares", not faults, "; ".join(list(dict.fromkeys(faults))[:4]) or
                    f"{len(groups)} groups, {cells} cells of {area:.0f} um2, every register within "
                    f"{worst[0]:.0f} um of a group, {tied}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings files")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--only", nargs="*", help="run only these checks")
    parser.add_argument("--used-spares", help="ECO script whose eco_spares list names the spare cells it rewires")
    args = parser.parse_args()

    used_spares = None
    if args.used_spares:
        try:
            used_spares = read_used_spares(args.used_spares)
        except (OSError, ValueError) as error:
            sys.exit(f"check_placed.py: {error}")
    checker = Checker(Def(args.def_file), Lef(args.lef), read_settings(*args.settings), used_spares)
    checks = {
        "outline": checker.check_outline,
        "utilization": checker.check_utilization,
        "notch": checker.check_notch,
        "pin_sides": checker.check_pins,
        "macros": checker.check_macros,
        "scan": checker.check_scan,
        "layers": checker.check_layers,
        "spares": checker.check_spares,
    }
    for name in args.only or checks:
        if name not in checks:
            sys.exit(f"check_placed.py: no check {name}")
        checks[name]()
    if checker.failures:
        print(f"check_placed.py: {checker.failures} checks failed")
        sys.exit(1)
    print("check_placed.py: all checks passed")


if __name__ == "__main__":
    main()
