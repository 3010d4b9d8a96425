#!/usr/bin/env python3
"""Copy of a netlist in which one scan chain skips a flop."""

import argparse
import sys

from netlist import Netlist, NetlistError, cell_outputs, net_text
from scan_chains import trace_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the kit")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, help="flop whose scan data input moves (middle of the chain by default)")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, cell_outputs(args.cells))
        flops, _ = trace_chain(netlist, args.chain)
        position = len(flops) // 2 if args.position is None else args.position
        if not 2 <= position < len(flops):
            raise NetlistError(f"position {position} is outside 2..{len(flops) - 1}")

        # The flop takes its scan data from two places up the chain, so the
        # one in between drops out and the chain is a flop shorter.
        flop = flops[position]
        source = netlist.net(flops[position - 2], "Q")
        block = netlist.reconnect(flop, "SCD", source)
    except (NetlistError, OSError) as error:
        sys.exit(f"break chain: {error}")

    with open(args.output, "w") as handle:
        handle.write(netlist.text[:flop.start] + block + netlist.text[flop.end:])
    print(f"chain {args.chain}: {flop.name} (flop {position}) takes scan data from "
          f"{net_text(source).strip()}, so {flops[position - 1].name} drops out")


if __name__ == "__main__":
    main()
