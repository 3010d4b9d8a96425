#!/usr/bin/env python3
"""Copy of a netlist in which the flop behind an output port never leaves its power-up value."""

import argparse
import sys

from netlist import Netlist, NetlistError, cell_outputs, net_text

FLOP_PREFIX = "sg13g2_sdf"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the kit")
    parser.add_argument("--port", default="irq")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, cell_outputs(args.cells))
        if netlist.ports.get(args.port.split("[")[0]) != "output":
            raise NetlistError(f"{args.port} is not an output port")
        flop, pin, _, _ = netlist.trace_back(args.port)
        if flop is None or not flop.cell.startswith(FLOP_PREFIX):
            found = "a port" if flop is None else f"{flop.name} ({flop.cell})"
            raise NetlistError(f"{args.port} is driven by {found}, not by a flop")

        # The functional reset is synchronous and every flop's RESET_B is tied
        # high, so the reset is taken out by feeding Q back to D.
        output = netlist.net(flop, pin)
        block = netlist.reconnect(flop, "D", output)
        reset_driver, _, reset_net, _ = netlist.trace_back(netlist.net(flop, "RESET_B"))
    except (NetlistError, OSError) as error:
        sys.exit(f"hold flop: {error}")

    with open(args.output, "w") as handle:
        handle.write(netlist.text[:flop.start] + block + netlist.text[flop.end:])
    reset_source = reset_driver.cell if reset_driver else reset_net
    print(f"{args.port}: {flop.name} holds {net_text(output).strip()} (RESET_B from {reset_source})")


if __name__ == "__main__":
    main()
