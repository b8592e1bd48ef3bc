import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]|\S")
REPEATER = re.compile(r"^sg13g2_(buf|dlygate|inv)")
INVERTER = re.compile(r"^sg13g2_inv")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


class NetlistError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        low_high = self.widths.get(name)
        if low_high is None:
            return [name]
        msb, lsb = low_high
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read(path):
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path} ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected {expected}, found {token}")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def expression(module):
        """A connection, as its bits from the most significant down."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{path}: bad concatenation near {separator}")
        if re.match(r"\d+'", token):
            width, value = token.split("'", 1)
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        name = token
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(tokens):
        token = take()
        if token != "module":
            continue
        module = Module(take())
        if peek() == "(":
            take("(")
            while peek() != ")":
                word = take()
                if word != ",":
                    module.ports.append(word)
            take(")")
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = (msb, lsb)
                while True:
                    name = take()
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.directions[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns += list(zip(left, right))
            elif word == ";":
                continue
            else:
                cell, name = word, take()
                take("(")
                pins = {}
                while peek() != ")":
                    if take() == ",":
                        continue
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


def pin_bits(module, pin, count):
    """A pin's bits; a macro without a netlist is taken to count its buses down to 0."""
    if module is not None:
        return module.bits(pin)
    if count == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in reversed(range(count))]


class Level:
    """One module's connectivity by net bit, assigns merged."""

    def __init__(self, module, submodules):
        self.module = module
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            first, second = find(left), find(right)
            if first != second:
                alias[first] = second
        self.find = find
        self.loads = defaultdict(list)
        self.driver = {}
        for cell, name, pins in module.instances:
            sub = submodules.get(cell)
            for pin, bits in pins.items():
                names = pin_bits(sub, pin, len(bits))
                if len(names) != len(bits):
                    raise NetlistError(f"{name}.{pin}: {len(bits)} bits for {len(names)}")
                for pin_bit, net in zip(names, bits):
                    self.loads[find(net)].append((cell, name, pin_bit))
        self.cells = {name: cell for cell, name, _ in module.instances}
        self.outputs = {find(bit): bit for port, direction in module.directions.items() if direction == "output"
                        for bit in module.bits(port)}
        self.pins = {(name, pin_bit): self.find(net) for cell, name, pins in module.instances
                     for pin, bits in pins.items()
                     for pin_bit, net in zip(pin_bits(submodules.get(cell), pin, len(bits)), bits)}

    def port(self, name):
        return self.find(name)

    def steps(self, net):
        """What a net reaches through repeaters: (kind, instance, pin, inverted) for scan inputs and ports."""
        found = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.outputs.get(current, "").startswith("scan_out["):
                found.append(("port", None, self.outputs[current], inverted))
            for cell, name, pin in self.loads.get(current, []):
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, pin, inverted))
                elif REPEATER.match(cell) and pin == "A":
                    output = self.pins.get((name, "Y")) or self.pins.get((name, "X"))
                    if output:
                        stack.append((output, inverted ^ bool(INVERTER.match(cell))))
                elif pin.startswith("scan_in["):
                    found.append(("block", name, pin, inverted))
        return found


def trace(level, start, blocks=None, limit=100000):
    """Flops of the chain from port start to a scan_out port: (flops, inversions, end port)."""
    net = level.port(start)
    flops = []
    inverted = False
    while len(flops) < limit:
        steps = level.steps(net)
        if len(steps) != 1:
            names = ", ".join(f"{instance or ''}/{pin}" for _, instance, pin, _ in steps[:3])
            raise NetlistError(f"after {len(flops)} flops from {start}, {len(steps)} next stages ({names or 'none'})")
        kind, instance, pin, flip = steps[0]
        inverted ^= flip
        if kind == "port":
            return flops, inverted, pin
        if kind == "flop":
            flops.append(instance)
            net = level.pins.get((instance, "Q"))
            if net is None:
                raise NetlistError(f"{instance} has no Q net")
            continue
        if blocks is None or instance not in blocks:
            raise NetlistError(f"{start} enters {instance}, which has no netlist here")
        inner, flip, end = blocks[instance](pin)
        flops += [f"{instance}/{name}" for name in inner]
        inverted ^= flip
        net = level.pins.get((instance, end))
        if net is None:
            raise NetlistError(f"{instance}/{end} is not connected")
    raise NetlistError(f"{start} runs past {limit} flops")
