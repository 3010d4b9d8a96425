#!/usr/bin/env python3
"""Copy of a routed DEF in which inputs of spare cells move from their tie
nets onto logic nets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from check_placed import read_used_spares  # noqa: E402
from layout_data import read_settings  # noqa: E402

TIE_PINS = ("L_LO", "L_HI")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(text):
    """Each net of the NETS section: name, connections and the span of its connection list."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS section")
    nets = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        head_end = entry.end(2)
        plus = re.search(r"\+", entry.group(2))
        if plus:
            head_end = entry.start(2) + plus.start()
        start = section.start(1) + entry.start(2)
        end = section.start(1) + head_end
        nets[entry.group(1)] = {"span": (start, end),
                                "connections": CONNECTION.findall(text[start:end])}
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--settings", required=True, help="flow settings, for the spare prefix")
    parser.add_argument("--used-spares", help="ECO script whose spares are left alone")
    parser.add_argument("--move", nargs=2, action="append", metavar=("SPARE/PIN", "NET"),
                        help="input and logic net (by default one input of the first spare not in the ECO's list "
                             "moves onto the output net of the first register)")
    args = parser.parse_args()

    prefix = read_settings(args.settings)["spare_prefix"]
    with open(args.def_file) as handle:
        text = handle.read()
    try:
        used = read_used_spares(args.used_spares) if args.used_spares else {}
        nets = read_nets(text)
    except (OSError, ValueError) as error:
        sys.exit(f"spare_on_logic.py: {error}")
    tie_nets = {name for name, net in nets.items() if any(pin in TIE_PINS for _, pin in net["connections"])}
    tie_net_of = {(inst, pin): name for name in tie_nets for inst, pin in nets[name]["connections"]
                  if inst.startswith(prefix) and pin not in TIE_PINS}

    # Default move
    moves = args.move
    if not moves:
        spare_inputs = [(inst, pin) for inst, pin in tie_net_of if inst not in used]
        registers = [name for name, net in nets.items() if name not in tie_nets
                     and any(pin == "Q" and not inst.startswith(prefix) for inst, pin in net["connections"])]
        if not spare_inputs or not registers:
            sys.exit("spare_on_logic.py: no tied spare input or no register output net")
        inst, pin = spare_inputs[0]
        moves = [(f"{inst}/{pin}", registers[0])]

    heads = {}
    for terminal, target in moves:
        inst, _, pin = terminal.partition("/")
        source = tie_net_of.get((inst, pin))
        if source is None:
            sys.exit(f"spare_on_logic.py: {terminal} is not a spare input on a tie net")
        if target not in nets or target in tie_nets:
            sys.exit(f"spare_on_logic.py: {target} is not a logic net")
        for name in (source, target):
            heads.setdefault(name, text[slice(*nets[name]["span"])])
        heads[source] = CONNECTION.sub(lambda match: "" if match.groups() == (inst, pin) else match.group(0),
                                       heads[source])
        heads[target] = heads[target].rstrip() + f" ( {inst} {pin} ) "
        print(f"moved {inst}/{pin} from {source} to {target}")

    # The wires stay as they were, because the floorplan check reads the
    # connections alone.
    for name in sorted(heads, key=lambda name: nets[name]["span"], reverse=True):
        start, end = nets[name]["span"]
        text = text[:start] + heads[name] + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
