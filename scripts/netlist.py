import glob
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{},.;:=#]", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # in declaration order
        self.direction = {}        # port -> input, output, inout
        self.ranges = {}           # bus -> (msb, lsb)
        self.instances = {}        # name -> (master, {pin: [bits]})
        self.assigns = []          # (lhs bit, rhs bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def width(self, port):
        return len(self.bits(port))


def _tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def _constant(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in text]


class _Parser:
    def __init__(self, text):
        self.tokens = list(_tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            return _constant(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                bus = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bus:
                        module.ranges[name] = bus
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                master = token
                if self.peek() == "#":
                    raise NetlistError(f"{module.name}: parameters on {master} are not read")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if name in module.instances:
                    raise NetlistError(f"{module.name}: instance {name} twice")
                module.instances[name] = (master, pins)


def read_verilog(path):
    parser = _Parser(open(path).read())
    modules = {}
    while parser.peek() is not None:
        token = parser.peek()
        if token != "module":
            raise NetlistError(f"{path}: '{token}' outside a module")
        module = parser.module()
        modules[module.name] = module
    return modules


def read_pin_directions(paths):
    """Pin directions of every LEF macro, {master: {pin: direction}}."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "inout"
                bus = re.match(r"(.+)\[\d+\]$", pin.group(1))
                if bus:
                    pins.setdefault(bus.group(1), pins[pin.group(1)])
            masters[macro.group(1)] = pins
    return masters


def kit_lefs():
    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x32")]
    return lefs


class Drivers:
    """Net to driver map of one module: ('port', name), ('inst', name, pin) or ('const', value)."""

    def __init__(self, module, masters, modules):
        self.module = module
        self.driver = {}
        self.loads = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits(port):
                    self.driver[bit] = ("port", bit)
        for name, (master, pins) in module.instances.items():
            directions = self._directions(master, masters, modules)
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{module.name}: {name} ({master}) has no pin {pin}")
                sub_bits = self._pin_bits(master, pin, len(bits), modules)
                for bit, sub_bit in zip(bits, sub_bits):
                    if directions[pin] == "output":
                        if bit.startswith("1'b"):
                            continue
                        if bit in self.driver:
                            raise NetlistError(f"{module.name}: net {bit} has two drivers")
                        self.driver[bit] = ("inst", name, sub_bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, sub_bit))
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)

    @staticmethod
    def _directions(master, masters, modules):
        if master in modules:
            module = modules[master]
            return {port: module.direction[port] for port in module.ports}
        if master in masters:
            return masters[master]
        raise NetlistError(f"no LEF or module for {master}")

    @staticmethod
    def _pin_bits(master, pin, count, modules):
        if master in modules:
            bits = modules[master].bits(pin)
            if len(bits) != count:
                raise NetlistError(f"{master}.{pin} has {len(bits)} bits, connected to {count}")
            return bits
        if count > 1:
            return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]
        return [pin]

    def source(self, net):
        """The driver of a net, through assigns."""
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("const", net)
            driver = self.driver.get(net)
            if driver is None:
                return ("none", net)
            if driver[0] != "assign":
                return driver
            if net in seen:
                raise NetlistError(f"{self.module.name}: assign loop at {net}")
            seen.add(net)
            net = driver[1]


def cell_kind(master):
    """Function class of a kit cell that a scan path may pass."""
    for prefix, kind in (("SDFH", "scan_flop"), ("DFFHQN", "flop"), ("BUF", "buffer"), ("HB", "buffer"),
                         ("INV", "inverter"), ("AND2", "and2"), ("ICG", "clock_gate")):
        if master.startswith(prefix):
            return kind
    return "other"
