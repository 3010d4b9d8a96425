#!/usr/bin/env python3
"""Power of a sign-off run by class and by unit, from its instance report and the final netlist."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_COLUMNS = COLUMNS[2:]

CORE_CLOCK = "core_clk"
AXI_CLOCK = "axi_clk"

# Output pins of the kit's standard cells (Z is the tristate buffers')
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")
REGISTER_CELL = re.compile(r"^sg13g2_(s?dfr\w*|sdfbb\w*|dl[hl]\w*)_\d+$")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)\w*$")
STANDARD_CELL = re.compile(r"^sg13g2_")
TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv)")

CLASSES = (
    ("ungated", "core_clk registers, no gate in front"),
    ("tree", "clock tree buffers and inverters"),
    ("logic", "logic"),
    ("gated", "core_clk registers behind a gate"),
    ("gate", "clock gates"),
    ("axi", "axi_clk registers"),
    ("sram", "SRAM macros"),
    ("physical", "physical cells (fill, decap, antenna)"),
)

# Units are named by their first hierarchy level, except inside these
SPLIT_UNITS = {"u_eq_solver"}
TOP_UNIT = "(top)"
UNASSIGNED = "unassigned"
TREE_UNIT = "clock tree"

UNIT_LABELS = {
    "u_eq_solver.u_boundary": "QR boundary",
    "u_eq_solver.u_rotator": "QR rotator",
    "u_eq_solver.u_sequencer": "sequencer",
    "u_eq_solver.u_regfile": "register file",
    "u_eq_solver.u_back_subst": "back-substitution",
    "u_eq_solver.u_filter": "filter",
    "u_correlator": "correlator",
    "u_row_builder": "row builder",
    "u_viterbi": "detector",
    "u_soft_out": "soft output",
    "u_sample_in": "sample input",
    "u_eq_control": "control",
    "u_axil_regs": "AXI-Lite registers",
    "u_core_reset": "core reset sync",
    "u_axi_reset": "AXI reset sync",
    "u_sbuf_p0_b0": "sample buffer p0 b0",
    "u_sbuf_p0_b1": "sample buffer p0 b1",
    "u_sbuf_p1_b0": "sample buffer p1 b0",
    "u_sbuf_p1_b1": "sample buffer p1 b1",
    "u_xcorr_ram": "correlation RAM",
    "u_surv_ram": "survivor RAM",
    "u_soft_ram": "soft value RAM",
    TOP_UNIT: "top level",
    UNASSIGNED: "names made by synthesis or layout",
    TREE_UNIT: "every tree cell",
}


class Failure(Exception):
    pass


# Instance report

def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"no instance report at {path}")
    rows = {}
    with open(path, encoding="utf-8", errors="replace") as report:
        header = report.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: header lacks column(s) {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(report, start=2):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            fields = text.split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number}: {len(fields)} fields, header has {len(header)}: {text}")
            instance = fields[index["instance"]]
            cell = fields[index["cell"]]
            if not instance or not cell:
                raise Failure(f"{path} line {number}: empty instance or cell: {text}")
            powers = {}
            for column in POWER_COLUMNS:
                value = fields[index[column]]
                try:
                    powers[column] = float(value)
                except ValueError:
                    raise Failure(f"{path} line {number}: {column} '{value}' is not a number: {text}") from None
                if not math.isfinite(powers[column]):
                    raise Failure(f"{path} line {number}: {column} '{value}' is not finite: {text}")
            if instance in rows:
                raise Failure(f"{path} line {number}: instance {instance} also on line {rows[instance][2]}")
            rows[instance] = (cell, powers["total_w"], number)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens_of(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise Failure(f"{path} line {line}: cannot parse '{value}'")
        if kind not in ("space", "comment"):
            yield value, line
        line += value.count("\n")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.alias = {}
        self.escaped = set()

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"no netlist at {path}")
    with open(path, encoding="utf-8", errors="replace") as source:
        tokens = list(tokens_of(source.read(), path))
    netlist = Netlist()
    position = 0
    modules = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise Failure(f"{path} line {line}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        value = tokens[position][0]
        if expected is not None and value != expected:
            fail(f"expected '{expected}', found '{value}'")
        position += 1
        return value

    def expression(stop):
        parts = []
        depth = 0
        while True:
            value = take()
            if depth == 0 and value in stop:
                return " ".join(parts), value
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
                if depth < 0:
                    fail(f"unbalanced '{value}'")
            parts.append(value)

    while position < len(tokens):
        take("module")
        modules += 1
        if modules > 1:
            fail("more than one module, the netlist must be flat")
        take()
        if tokens[position][0] == "(":
            expression({";"})
        else:
            take(";")
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                names, end = [], None
                while end != ";":
                    item, end = expression({",", ";"})
                    names.append(re.sub(r"^(\[[^\]]*\]\s*)+", "", item.replace(" ", "")))
                if keyword == "input":
                    netlist.inputs.update(names)
                continue
            if keyword == "assign":
                left, _ = expression({"="})
                right, _ = expression({";"})
                if re.fullmatch(r"\\?[\w.$\[\]\\]+( \[ \d+ \])?", right) and netlist.net(right) != left:
                    netlist.alias[left] = right
                continue

            # Cell instance
            cell = keyword
            if tokens[position][0] == "#":
                take("#")
                take("(")
                expression({")"})
            raw = take()
            instance = raw.lstrip("\\")
            if instance in netlist.cells:
                fail(f"instance {instance} appears twice")
            take("(")
            pins = {}
            if tokens[position][0] != ")":
                end = None
                while end != ")":
                    if tokens[position][0] != ".":
                        fail(f"instance {instance} connects by position, only named pins are read")
                    take(".")
                    pin = take()
                    take("(")
                    net, _ = expression({")"})
                    pins[pin] = net
                    end = take()
                    if end not in (",", ")"):
                        fail(f"expected ',' or ')' after pin {pin} of {instance}, found '{end}'")
            take(";")
            netlist.cells[instance] = cell
            netlist.pins[instance] = pins
            if raw.startswith("\\"):
                netlist.escaped.add(instance)
    if modules == 0:
        raise Failure(f"{path}: no module")

    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            if not net:
                continue
            net = netlist.net(net)
            pins[pin] = net
            side = netlist.drivers if pin in OUTPUT_PINS else netlist.loads
            side[net].append((instance, pin))
    return netlist


# Clock tree

def tree_cells(netlist, roots):
    tree = set()
    queue = list(roots)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, ()):
            if not PASS_CELL.match(netlist.cells[instance]) or instance in tree:
                continue
            tree.add(instance)
            for output in ("X", "Y"):
                out_net = netlist.pins[instance].get(output)
                if out_net and out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)
    return tree


def clock_pin(netlist, instance):
    pins = netlist.pins[instance]
    for pin in ("CLK", "GATE", "GATE_N"):
        if pin in pins:
            return pin
    raise Failure(f"register {instance} ({netlist.cells[instance]}) has no clock pin")


def trace_clock(netlist, instance, tree, ports):
    """Follow a clock pin back to its port, or None for a tied clock, and list the gates passed."""
    pin = clock_pin(netlist, instance)
    net = netlist.pins[instance].get(pin)
    gates = []
    seen = set()
    while True:
        if not net:
            raise Failure(f"{instance} pin {pin} is unconnected")
        if net in ports:
            return net, gates
        if net in seen:
            raise Failure(f"clock of {instance} runs in a loop at net {net}")
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            what = "no driver" if not drivers else f"{len(drivers)} drivers"
            raise Failure(f"clock of {instance} reaches net {net} with {what}")
        driver, driver_pin = drivers[0]
        if driver_pin in ("L_HI", "L_LO"):
            return None, gates
        if driver in tree:
            net = netlist.pins[driver].get("A")
        elif GATE_CELL.match(netlist.cells[driver]) and driver_pin == "GCLK":
            gates.append(driver)
            net = netlist.pins[driver].get("CLK")
        else:
            raise Failure(f"clock of {instance} comes from {driver} ({netlist.cells[driver]}) pin {driver_pin}, "
                          f"not from a clock port, a gate or the clock tree")


# Classes and units

def classify(netlist, report, report_path):
    for port in (CORE_CLOCK, AXI_CLOCK):
        if port not in netlist.inputs:
            raise Failure(f"netlist has no input port {port}")
    ports = {CORE_CLOCK, AXI_CLOCK}
    gates = [name for name, cell in netlist.cells.items() if GATE_CELL.match(cell)]
    roots = list(ports) + [netlist.pins[gate].get("GCLK") for gate in gates if netlist.pins[gate].get("GCLK")]
    tree = tree_cells(netlist, roots)

    classes = {}
    gated_on_axi = 0
    tied = []
    for instance, cell in netlist.cells.items():
        if instance in tree:
            kind = "tree"
        elif SRAM_CELL.match(cell):
            kind = "sram"
        elif not STANDARD_CELL.match(cell):
            raise Failure(f"cannot place instance {instance}: cell {cell} is neither a standard cell nor an SRAM")
        elif PHYSICAL_CELL.match(cell):
            kind = "physical"
        elif GATE_CELL.match(cell):
            port, _ = trace_clock(netlist, instance, tree, ports)
            kind = "gate"
            if port is None:
                kind = "logic"
                tied.append(instance)
        elif REGISTER_CELL.match(cell):
            port, passed = trace_clock(netlist, instance, tree, ports)

            # Spare registers have their clock tied off and count as logic
            if port is None:
                kind = "logic"
                tied.append(instance)
            elif port == AXI_CLOCK:
                kind = "axi"
                gated_on_axi += bool(passed)
            else:
                kind = "gated" if passed else "ungated"
        else:
            kind = "logic"
        classes[instance] = kind

    # Cells of the report that the netlist lacks may only be physical
    for instance, (cell, _, number) in report.items():
        if instance in classes:
            if netlist.cells[instance] != cell:
                raise Failure(f"{report_path} line {number}: {instance} is {cell}, "
                              f"the netlist has {netlist.cells[instance]}")
        elif PHYSICAL_CELL.match(cell):
            classes[instance] = "physical"
        else:
            raise Failure(f"{report_path} line {number}: instance {instance} ({cell}) is not in the netlist")
    for instance in netlist.cells:
        if instance not in report:
            raise Failure(f"netlist instance {instance} ({netlist.cells[instance]}) is not in the report")
    return classes, tree, gated_on_axi, tied


def unit_of(instance, kind, escaped):
    if kind == "tree":
        return TREE_UNIT
    levels = instance.split(".")
    if len(levels) == 1:
        return TOP_UNIT if escaped else UNASSIGNED
    if levels[0] in SPLIT_UNITS and len(levels) > 2:
        return ".".join(levels[:2])
    return levels[0]


# Tables

def milliwatts(watts):
    return watts * 1e3


def write_tables(out_dir, report, classes, netlist, tree, gated_on_axi, tied, report_total):
    class_count = defaultdict(int)
    class_power = defaultdict(float)
    unit_count = defaultdict(lambda: defaultdict(int))
    unit_power = defaultdict(lambda: defaultdict(float))
    for instance, (cell, total, _) in report.items():
        kind = classes[instance]
        unit = unit_of(instance, kind, instance in netlist.escaped)
        class_count[kind] += 1
        class_power[kind] += total
        unit_count[unit][kind] += 1
        unit_power[unit][kind] += total

    grand_total = sum(class_power.values())
    if abs(grand_total - report_total) > 1e-9 * max(1.0, abs(report_total)) + 1e-12:
        raise Failure(f"classes sum to {milliwatts(grand_total):.6f} mW, "
                      f"the report to {milliwatts(report_total):.6f} mW")

    named = [unit for unit in unit_count if unit not in (TOP_UNIT, UNASSIGNED, TREE_UNIT)]
    named.sort(key=lambda unit: -sum(unit_power[unit].values()))
    units = named + [unit for unit in (TOP_UNIT, UNASSIGNED, TREE_UNIT) if unit in unit_count]

    lines = []
    lines.append(f"{'class':<40} {'instances':>9} {'mW':>8}")
    for kind, title in CLASSES:
        lines.append(f"{title:<40} {class_count[kind]:>9,} {milliwatts(class_power[kind]):>8.2f}")
    lines.append(f"{'total':<40} {sum(class_count.values()):>9,} {milliwatts(grand_total):>8.2f}")
    lines.append("")

    def unit_row(name, label, count, power):
        other = sum(value for kind, value in power.items() if kind not in ("ungated", "gated", "logic"))
        return (f"{name:<26} {label:<34} "
                f"{count['ungated']:>7,} {milliwatts(power['ungated']):>6.2f} "
                f"{count['gated']:>6,} {milliwatts(power['gated']):>6.2f} "
                f"{count['logic']:>6,} {milliwatts(power['logic']):>6.2f} "
                f"{milliwatts(other):>8.2f} {milliwatts(sum(power.values())):>8.2f}")

    lines.append(f"{'unit':<26} {'':<34} {'ungated':>7} {'mW':>6} {'gated':>6} {'mW':>6} "
                 f"{'logic':>6} {'mW':>6} {'other mW':>8} {'total mW':>8}")
    for unit in units:
        lines.append(unit_row(unit, UNIT_LABELS.get(unit, ""), unit_count[unit], unit_power[unit]))
    lines.append(unit_row("total", "", class_count, class_power))
    lines.append("")

    # Notes on what the tables hold
    missing = sum(1 for instance in report if instance not in netlist.cells)
    named_tree = sum(1 for name in netlist.cells if TREE_NAME.match(name))
    unnamed_tree = sorted(name for name in tree if not TREE_NAME.match(name))
    stray_named = sorted(name for name in netlist.cells if TREE_NAME.match(name) and name not in tree)
    gates = sorted(name for name, kind in classes.items() if kind == "gate")
    lines.append(f"Units are the first hierarchy level of an instance name, the second inside "
                 f"{', '.join(sorted(SPLIT_UNITS))}.")
    lines.append(f"Row '{UNASSIGNED}' holds instances whose names synthesis or the layout made "
                 f"({sum(unit_count[UNASSIGNED].values()):,} instances), row '{TREE_UNIT}' every tree cell.")
    lines.append("Other mW is gates, SRAM macros, axi_clk registers and physical cells.")
    lines.append(f"The tree is every buffer and inverter fed from {CORE_CLOCK}, {AXI_CLOCK} or a gate's GCLK: "
                 f"{len(tree):,} cells, {len(unnamed_tree):,} of them without a tree builder's name"
                 + (f" (e.g. {', '.join(unnamed_tree[:3])})" if unnamed_tree else "") + ".")
    if stray_named:
        lines.append(f"{len(stray_named)} of {named_tree} cells with a tree builder's name are off the clock nets "
                     f"and count as logic (e.g. {', '.join(stray_named[:3])}).")
    if gated_on_axi:
        lines.append(f"{gated_on_axi} axi_clk registers are behind a gate.")
    if tied:
        lines.append(f"{len(tied)} registers or gates with a tied clock (spares) count as logic "
                     f"({milliwatts(sum(report[name][1] for name in tied)):.3f} mW).")
    lines.append(f"{missing:,} physical cells of the report are not in the netlist.")
    lines.append(f"Report total {milliwatts(report_total):.4f} mW, {len(report):,} instances, "
                 f"{len(gates)} clock gates.")

    text = "\n".join(lines) + "\n"
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "power_classes.txt"), "w") as table:
        table.write(text)
    with open(os.path.join(out_dir, "power_classes.tsv"), "w") as tsv:
        tsv.write("table\tname\tclass\tinstances\tmw\n")
        for kind, _ in CLASSES:
            tsv.write(f"class\t{kind}\t{kind}\t{class_count[kind]}\t{milliwatts(class_power[kind]):.6f}\n")
        for unit in units:
            for kind, _ in CLASSES:
                if unit_count[unit][kind]:
                    tsv.write(f"unit\t{unit}\t{kind}\t{unit_count[unit][kind]}\t"
                              f"{milliwatts(unit_power[unit][kind]):.6f}\n")
        tsv.write(f"total\ttotal\tall\t{sum(class_count.values())}\t{milliwatts(grand_total):.6f}\n")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--out", required=True, help="folder for power_classes.txt and .tsv")
    args = parser.parse_args()
    try:
        report = read_report(args.report)
        report_total = math.fsum(total for _, total, _ in report.values())
        netlist = read_netlist(args.netlist)
        classes, tree, gated_on_axi, tied = classify(netlist, report, args.report)
        text = write_tables(args.out, report, classes, netlist, tree, gated_on_axi, tied, report_total)
    except Failure as failure:
        print(f"power classes FAIL: {failure}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    print(f"power classes PASS: {os.path.join(args.out, 'power_classes.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
