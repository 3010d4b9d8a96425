#!/usr/bin/env python3
"""Copy a netlist with one register's synchronous reset cut.

The reset tree is every net reached from the output of RESET_DRIVER through
buffers and inverters. Walking back from the register's D pin through logic
(never through a register), the first gate input on that tree is tied to the
value at which the reset is inactive there, so the register no longer sees
the reset at its data pin. Its asynchronous clear, if any, stays.
"""
import argparse
import re
import sys

OUTPUTS = ("X", "Y", "Q", "Q_N")
REGISTER_PINS = ("CLK", "GATE")


def read_cells(text):
    cells = {}
    for match in re.finditer(r"^ *(sg13g2_\w+) +(\\\S+ |\S+) *\((.*?)\);", text, re.M | re.S):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\(([^()]*)\)", body):
            pins[pin_match.group(1)] = (pin_match.group(2).strip(), match.start(3) + pin_match.start(2),
                                        match.start(3) + pin_match.end(2))
        cells[name] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="instance name of the register, as in the netlist")
    parser.add_argument("--reset-driver", required=True, help="instance whose output is the synchronized reset")
    parser.add_argument("--inactive", type=int, choices=(0, 1), required=True,
                        help="value of the reset driver's output while the reset is inactive")
    parser.add_argument("--depth", type=int, default=6, help="gates to walk back from the D pin")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = read_cells(text)

    def find(prefix):
        for name in cells:
            if name.lstrip("\\").startswith(prefix):
                return name
        sys.exit(f"cut_sync_reset.py: no instance {prefix}")

    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, (net, _, _) in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)

    # The reset tree, with the inactive value of each net
    root = find(args.reset_driver)
    root_net = next(net for pin, (net, _, _) in cells[root][1].items() if pin in OUTPUTS)
    inactive = {root_net: args.inactive}
    queue = [root_net]
    while queue:
        net = queue.pop(0)
        for name in loads.get(net, []):
            master, pins = cells[name]
            if re.match(r"sg13g2_(buf|inv)_\d+$", master):
                out = next(n for pin, (n, _, _) in pins.items() if pin in OUTPUTS)
                if out not in inactive:
                    inactive[out] = inactive[net] ^ (1 if "_inv_" in master else 0)
                    queue.append(out)

    register = find(args.register)
    start = cells[register][1]["D"][0]
    level = [start]
    seen = set()
    for _ in range(args.depth):
        following = []
        for net in level:
            name = drivers.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            master, pins = cells[name]
            if any(pin in pins for pin in REGISTER_PINS):
                continue
            for pin, (pin_net, begin, end) in sorted(pins.items()):
                if pin in OUTPUTS:
                    continue
                if pin_net in inactive:
                    value = f"1'b{inactive[pin_net]}"
                    open(args.output, "w").write(text[:begin] + value + text[end:])
                    print(f"cut_sync_reset.py: {name} ({master}) pin {pin} from {pin_net} to {value}, "
                          f"in the cone of {register}")
                    return
                following.append(pin_net)
        level = following
    sys.exit(f"cut_sync_reset.py: no gate on the reset tree within {args.depth} gates of {register}'s D pin")


if __name__ == "__main__":
    main()
