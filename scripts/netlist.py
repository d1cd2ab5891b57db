import gzip
import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.DOTALL)
CONSTANT = re.compile(r"^\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    module: str = ""
    ports: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)


def is_constant(net):
    return net is not None and CONSTANT.match(net) is not None


class Reader:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' and found '{token}' at token {self.position}")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"^[A-Za-z_]", token):
            raise NetlistError(f"expected a name and found '{token}' at token {self.position}")
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # a net, a bit of a bus, a constant, or a concatenation of these, as a list from the most significant bit
    def expression(self, netlist):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if CONSTANT.match(token):
            self.take()
            return self.constant_bits(token)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            self.take("]")
            return [f"{name}[{index}]"]
        if name in netlist.widths:
            msb, lsb = netlist.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    @staticmethod
    def constant_bits(token):
        width, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "").lower()
        if base == "b":
            bits = digits
        elif re.match(r"^[0-9a-f]+$", digits):
            bits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
        else:
            raise NetlistError(f"constant {token} has unknown digits")
        return [f"1'b{digit}" for digit in bits.rjust(int(width), "0")[-int(width):]]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as netlist_file:
        reader = Reader(netlist_file.read())

    netlist = Netlist()
    reader.take("module")
    netlist.module = reader.identifier()
    while reader.take() != ";":
        pass

    while True:
        keyword = reader.peek()
        if keyword is None:
            raise NetlistError("no endmodule")
        if keyword == "endmodule":
            break

        if keyword in ("input", "output", "inout", "wire"):
            reader.take()
            width = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.identifier()
                if width is not None:
                    netlist.widths[name] = width
                if keyword != "wire":
                    if width is None:
                        netlist.ports[name] = keyword
                    else:
                        msb, lsb = width
                        for index in range(min(msb, lsb), max(msb, lsb) + 1):
                            netlist.ports[f"{name}[{index}]"] = keyword
                if reader.take() == ";":
                    break
            continue

        if keyword == "assign":
            reader.take()
            target = reader.expression(netlist)
            reader.take("=")
            source = reader.expression(netlist)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
            netlist.assigns.extend(zip(target, source))
            continue

        cell = reader.identifier()
        name = reader.identifier()
        instance = Instance(name, cell)
        reader.take("(")
        while reader.peek() != ")":
            reader.take(".")
            pin = reader.identifier()
            reader.take("(")
            bits = [] if reader.peek() == ")" else reader.expression(netlist)
            reader.take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            elif bits:
                for offset, net in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        if name in netlist.instances:
            raise NetlistError(f"instance {name} appears twice")
        netlist.instances[name] = instance

    return netlist


def read_pin_directions(lef_paths):
    directions = {}
    classes = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].lower()
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise NetlistError("no cell in the LEF files")
    return directions, classes


class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.drivers = {}
        self.loads = {}
        unknown = set()

        for instance in netlist.instances.values():
            cell_pins = directions.get(instance.cell)
            if cell_pins is None:
                unknown.add(instance.cell)
                continue
            for pin, net in instance.pins.items():
                direction = cell_pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: cell {instance.cell} has no pin {pin}")
                if net is None or is_constant(net):
                    continue
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance.name, pin))
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        if unknown:
            raise NetlistError(f"no LEF view of {', '.join(sorted(unknown)[:5])}")

        # An assign makes its target a copy of its source, like a buffer without a cell.
        self.aliases = {}
        for target, source in netlist.assigns:
            self.aliases.setdefault(source, []).append(target)

    def input_ports(self):
        return [name for name, direction in self.netlist.ports.items() if direction == "input"]

    def output_ports(self):
        return [name for name, direction in self.netlist.ports.items() if direction == "output"]

    def net_loads(self, net):
        # A cell may drive an output port's own net, as a repair buffer in front of the port does.
        loads = list(self.loads.get(net, []))
        if self.netlist.ports.get(net) == "output":
            loads.append((None, net))
        for alias in self.aliases.get(net, []):
            if self.netlist.ports.get(alias) == "output":
                loads.append((None, alias))
            loads.extend(self.net_loads(alias))
        return list(dict.fromkeys(loads))

    def output_nets(self, instance_name):
        instance = self.netlist.instances[instance_name]
        cell_pins = self.directions[instance.cell]
        return [(pin, net) for pin, net in instance.pins.items()
                if cell_pins.get(pin) == "output" and net is not None and not is_constant(net)]
