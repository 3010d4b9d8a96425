"""Reader of flat gate-level netlists, with just enough of Verilog for the layout's output."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
INVERTING = re.compile(r"sg13g2_inv_\d+$")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield kind, match.group(), match.start(), match.end()
        position = match.end()


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    """One module: its ports, and its instances with their pins as lists of bit nets."""

    def __init__(self, path, cell_outputs):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.cell_outputs = cell_outputs
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self._parse()
        self._connect()

    # Module text
    def _parse(self):
        stream = list(tokens(self.text))
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(stream):
                raise NetlistError("unexpected end of file")
            token = stream[position]
            if expected is not None and token[1] != expected:
                raise NetlistError(f"expected {expected!r}, found {token[1]!r} at offset {token[2]}")
            position += 1
            return token

        def peek():
            return stream[position][1] if position < len(stream) else None

        def bit_range():
            take("[")
            high = int(take()[1])
            take(":")
            low = int(take()[1])
            take("]")
            return high, low

        def net_ref():
            kind, value, _, _ = take()
            if value == "{":
                bits = []
                while True:
                    bits.extend(net_ref())
                    if peek() == "}":
                        take("}")
                        return bits
                    take(",")
            if kind == "number":
                return [constant_bits(value)]
            if kind not in ("name", "escaped"):
                raise NetlistError(f"unexpected {value!r} in a connection")
            if peek() == "[":
                take("[")
                high = int(take()[1])
                if peek() == ":":
                    take(":")
                    low = int(take()[1])
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                take("]")
                return [f"{value}[{high}]"]
            if value in self.vectors:
                high, low = self.vectors[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]

        take("module")
        self.name = take()[1]
        while peek() != ";":
            take()
        take(";")

        while peek() != "endmodule":
            kind, value, start, _ = take()
            if value in ("input", "output", "inout", "wire"):
                width = bit_range() if peek() == "[" else None
                names = [take()[1]]
                while peek() == ",":
                    take(",")
                    names.append(take()[1])
                take(";")
                for name in names:
                    if width:
                        self.vectors[name] = width
                    if value != "wire":
                        self.ports[name] = value
            elif value == "assign":
                raise NetlistError(f"assign statement at offset {start} is not supported")
            elif kind in ("name", "escaped"):
                cell = value
                name = take()[1]
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = [] if peek() == ")" else net_ref()
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                end = take(";")[3]
                if name in self.instances:
                    raise NetlistError(f"instance {name} appears twice")
                self.instances[name] = Instance(cell, name, pins, start, end)
            else:
                raise NetlistError(f"unexpected {value!r} at offset {start}")

    # Drivers and loads by bit
    def _connect(self):
        self.driver = {}
        self.loads = {}
        for instance in self.instances.values():
            outputs = self.cell_outputs.get(instance.cell)
            if outputs is None:
                raise NetlistError(f"no model of cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                for index, net in enumerate(bits):
                    if net is None:
                        continue
                    if pin in outputs:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (instance, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, index))

    def net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{instance.name}.{pin} is not one bit")
        return bits[0]

    def trace_back(self, net):
        """The driver of a net behind buffers and inverters, and whether an odd number inverts it."""
        inverted = False
        for _ in range(256):
            if net in self.driver:
                instance, pin, _ = self.driver[net]
                if PASS_THROUGH.match(instance.cell):
                    inverted ^= bool(INVERTING.match(instance.cell))
                    net = self.net(instance, "A")
                    continue
                return instance, pin, net, inverted
            return None, None, net, inverted
        raise NetlistError(f"buffer loop behind {net}")

    def reconnect(self, instance, pin, net):
        """The text of an instance with one pin moved to another net."""
        block = self.text[instance.start:instance.end]
        pattern = re.compile(r"(\.\s*" + re.escape(pin) + r"\s*\()\s*([^()]*?)\s*(\))")
        if len(pattern.findall(block)) != 1:
            raise NetlistError(f"cannot find pin {pin} of {instance.name}")
        return pattern.sub(lambda match: match.group(1) + net_text(net) + match.group(3), block)


def constant_bits(value):
    digits = value.split("'")[1][1:]
    if value.split("'")[1][0].lower() != "b" or len(digits) != 1:
        raise NetlistError(f"constant {value} is not a single bit")
    return f"1'b{digits}"


def net_text(net):
    return net + " " if net.startswith("\\") else net


def cell_outputs(paths):
    """Output pins of every module in the kit's Verilog models."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            body = re.sub(r"//[^\n]*", "", match.group(2))
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", body):
                names = re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b", "", declaration.group(1))
                pins.update(name.strip() for name in names.split(",") if name.strip())
            outputs[match.group(1)] = pins
    return outputs
