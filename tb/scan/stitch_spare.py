#!/usr/bin/env python3
"""Copy of a netlist in which a spare flop is stitched into a scan chain."""

import argparse
import sys

from netlist import Netlist, NetlistError, cell_outputs, net_text
from scan_chains import SCAN_FLOP, trace_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the kit")
    parser.add_argument("--spare", default="spare_0_0")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int,
                        help="flop that the spare goes in front of (middle of the chain by default)")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, cell_outputs(args.cells))
        spare = netlist.instances.get(args.spare)
        if spare is None or not SCAN_FLOP.match(spare.cell):
            raise NetlistError(f"{args.spare} is not a scan flop of the netlist")
        if spare.pins.get("Q"):
            raise NetlistError(f"{args.spare} already drives {net_text(netlist.net(spare, 'Q')).strip()}")
        flops, _ = trace_chain(netlist, args.chain)
        position = len(flops) // 2 if args.position is None else args.position
        if not 1 <= position < len(flops):
            raise NetlistError(f"position {position} is outside 1..{len(flops) - 1}")

        # The spare takes the scan data, clock, scan enable and reset of the
        # flop after it, which then takes the spare's Q. D stays tied.
        after = flops[position]
        output = f"{args.spare}_scan"
        pins = {"CLK": netlist.net(after, "CLK"), "RESET_B": netlist.net(after, "RESET_B"),
                "SCD": netlist.net(after, "SCD"), "D": netlist.net(spare, "D"),
                "SCE": netlist.net(after, "SCE"), "Q": output}
        spare_block = (f"{spare.cell} {spare.name} ("
                       + ",\n    ".join(f".{pin}({net_text(net)})" for pin, net in pins.items()) + ");")
        after_block = netlist.reconnect(after, "SCD", output)
        reset_driver, _, reset_net, _ = netlist.trace_back(pins["RESET_B"])
    except (NetlistError, OSError) as error:
        sys.exit(f"stitch spare: {error}")

    # The new net is declared in front of the first cell, since the flop
    # after the spare may come earlier in the file.
    first = min(instance.start for instance in netlist.instances.values())
    edits = sorted([(first, first, f"wire {output};\n "), (spare.start, spare.end, spare_block),
                    (after.start, after.end, after_block)], reverse=True)
    text = netlist.text
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)

    reset_source = reset_driver.cell if reset_driver else reset_net
    print(f"chain {args.chain}: {args.spare} stitched in front of {after.name} (flop {position}), "
          f"clocked by {net_text(pins['CLK']).strip()}, RESET_B from {reset_source}")


if __name__ == "__main__":
    main()
