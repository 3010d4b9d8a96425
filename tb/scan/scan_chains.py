#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_out back to scan_in."""

import argparse
import re
import sys

from netlist import Netlist, NetlistError, cell_outputs

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
CHAINS = 8


def trace_chain(netlist, index):
    """Flops of one chain from scan_in to scan_out, and whether the chain inverts."""
    port = f"scan_out[{index}]"
    gate, pin, _, inverted = netlist.trace_back(port)
    if gate is None or gate.cell != "sg13g2_and2_1":
        raise NetlistError(f"{port} is not driven by a gate with test_mode")
    enable, _, enable_net, enable_inverted = netlist.trace_back(netlist.net(gate, "B"))
    if enable is not None or enable_net != "test_mode" or enable_inverted:
        raise NetlistError(f"{port} is gated by {enable_net}, not by test_mode")

    flops = []
    seen = set()
    instance, pin, net, link_inverted = netlist.trace_back(netlist.net(gate, "A"))
    while True:
        inverted ^= link_inverted
        if instance is None:
            if net != f"scan_in[{index}]":
                raise NetlistError(f"chain {index} starts at {net}, not at scan_in[{index}]")
            break
        if not SCAN_FLOP.match(instance.cell):
            raise NetlistError(f"chain {index} passes through {instance.name} ({instance.cell})")
        if instance.name in seen:
            raise NetlistError(f"chain {index} loops at {instance.name}")
        seen.add(instance.name)
        inverted ^= pin == "Q_N"
        flops.append(instance)
        instance, pin, net, link_inverted = netlist.trace_back(netlist.net(instance, "SCD"))
    flops.reverse()
    return flops, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the kit")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--list", help="flops of every chain, one a line")
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, which belong to no chain")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, cell_outputs(args.cells))
        chains = [trace_chain(netlist, index) for index in range(CHAINS)]
    except (NetlistError, OSError) as error:
        sys.exit(f"scan chains: {error}")

    # Every scan flop on exactly one chain
    on_chains = [flop.name for flops, _ in chains for flop in flops]
    scan_flops = {name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.cell)}
    spares = {name for name in scan_flops if args.spare_prefix and name.lstrip("\\").startswith(args.spare_prefix)}
    missing = scan_flops - spares - set(on_chains)
    chained_spares = sorted(spares & set(on_chains))
    if len(on_chains) != len(set(on_chains)) or missing or chained_spares:
        chain_of = {flop.name: index for index, (flops, _) in enumerate(chains) for flop in flops}
        named = "".join(f", {name} on chain {chain_of[name]}" for name in chained_spares[:4])
        sys.exit(f"scan chains: {len(missing)} scan flops on no chain, "
                 f"{len(on_chains) - len(set(on_chains))} on two, {len(chained_spares)} spare flops on a chain{named}")
    if spares:
        print(f"scan chains: {len(spares)} spare flops on no chain, as they must be")

    lengths = [len(flops) for flops, _ in chains]
    inversions = "".join("1" if inverted else "0" for _, inverted in reversed(chains))
    with open(args.include, "w") as handle:
        handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam logic [{CHAINS - 1}:0] CHAIN_INVERTS = {CHAINS}'b{inversions};\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    if args.list:
        with open(args.list, "w") as handle:
            for index, (flops, _) in enumerate(chains):
                for position, flop in enumerate(flops):
                    handle.write(f"{index} {position} {flop.name}\n")

    for index, (flops, inverted) in enumerate(chains):
        note = ", inverting" if inverted else ""
        print(f"chain {index}: {len(flops)} flops, {flops[0].name} to {flops[-1].name}{note}")
    print(f"{len(on_chains)} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
