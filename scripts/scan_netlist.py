# ============================================================================
# scan_netlist.py : gate netlist reader and scan chain tracer
# ============================================================================
import re

SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp\w*$")
AND_GATE = re.compile(r"sg13g2_(n?)and2_\w+$")

# Ports held at 1 in shift, through which a two-input AND passes its other
# input (the top gates the tile chains' outputs with scan_mode).
SHIFT_HIGH = ("scan_mode",)

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;:.=\#])
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell pin directions from the kit models
# ----------------------------------------------------------------------------
def read_cell_pins(paths):
    """Map cell name to {pin: (direction, msb, lsb)} from Verilog models."""
    cells = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for direction, msb, lsb, names in declaration.findall(match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = (direction, int(msb or 0), int(lsb or 0))
            cells.setdefault(match.group(1), pins)
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins          # pin bit -> net bit, constant or None

    def net(self, pin):
        return self.pins.get(pin)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # name -> (direction, msb, lsb)
        self.ranges = {}          # net name -> (msb, lsb)
        self.instances = {}
        self.aliases = {}
        self.drivers = {}

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if name not in self.ranges:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def find(self, bit):
        while bit in self.aliases and self.aliases[bit] != bit:
            bit = self.aliases[bit]
        return bit


def _bits(tokens, position, module):
    """Read one connection expression; return (bits MSB first, position)."""
    kind, value = tokens[position]
    if kind == "punct" and value == "{":
        bits = []
        position += 1
        while True:
            part, position = _bits(tokens, position, module)
            bits.extend(part)
            kind, value = tokens[position]
            position += 1
            if value == "}":
                return bits, position
            if value != ",":
                raise NetlistError(f"unexpected '{value}' in a concatenation")
    if kind == "number":
        match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", value)
        if not match:
            raise NetlistError(f"constant {value} is not in a form that is read")
        digits = match.group(3).replace("_", "")
        width = int(match.group(1) or len(digits))
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit.lower()}" for digit in digits], position + 1
    if kind in ("name", "escaped"):
        name = value
        position += 1
        if tokens[position][1] == "[":
            index = tokens[position + 1][1]
            if tokens[position + 2][1] != "]":
                raise NetlistError(f"part select on {name} is not read")
            return [f"{name}[{index}]"], position + 3
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position
        return [name], position
    return [], position


def read_netlist(paths, cell_pins):
    """Parse structural Verilog files into {module name: Module}."""
    modules = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = COMMENT.sub(" ", handle.read())
        tokens = [(match.lastgroup, match.group(match.lastgroup)) for match in TOKEN.finditer(text)]
        tokens.append(("end", ""))
        position = 0
        module = None
        while tokens[position][0] != "end":
            kind, value = tokens[position]
            if value == "module" and kind == "name":
                module = Module(tokens[position + 1][1])
                modules[module.name] = module
                while tokens[position][1] != ";":
                    position += 1
                position += 1
            elif value == "endmodule":
                module = None
                position += 1
            elif module is None:
                raise NetlistError(f"{path}: '{value}' outside a module")
            elif value in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position][1] == "[":
                    msb, lsb = int(tokens[position + 1][1]), int(tokens[position + 3][1])
                    position += 5
                while tokens[position][1] != ";":
                    name = tokens[position][1]
                    if tokens[position][1] != ",":
                        if msb is not None:
                            module.ranges[name] = (msb, lsb)
                        if value != "wire":
                            module.ports[name] = (value, msb or 0, lsb or 0)
                    position += 1
                position += 1
            elif value == "assign":
                left, position = _bits(tokens, position + 1, module)
                if tokens[position][1] != "=":
                    raise NetlistError(f"{path}: assign to {left} is not read")
                right, position = _bits(tokens, position + 1, module)
                if tokens[position][1] != ";" or len(left) != len(right):
                    raise NetlistError(f"{path}: assign to {left} is not read")
                position += 1
                for target, source in zip(left, right):
                    module.aliases[module.find(target)] = module.find(source)
            elif kind in ("name", "escaped"):
                cell = value
                name = tokens[position + 1][1]
                position += 2
                if tokens[position][1] != "(":
                    raise NetlistError(f"{path}: instance {name} of {cell} is not read")
                position += 1
                pins = {}
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    if tokens[position][1] != ".":
                        raise NetlistError(f"{path}: {name} connects by order, which is not read")
                    pin = tokens[position + 1][1]
                    bits, position = _bits(tokens, position + 3, module)
                    if tokens[position][1] != ")":
                        raise NetlistError(f"{path}: pin {pin} of {name} is not read")
                    position += 1
                    pins[pin] = bits
                position += 1
                if tokens[position][1] != ";":
                    raise NetlistError(f"{path}: instance {name} does not end with ';'")
                position += 1
                module.instances[name] = Instance(cell, name, pins)
            else:
                raise NetlistError(f"{path}: '{value}' is not read")

    # Pin bits, then drivers
    for module in modules.values():
        for instance in module.instances.values():
            if instance.cell in modules:
                definition = modules[instance.cell]
                directions = {bit: definition.ports[port][0]
                              for port in definition.ports for bit in definition.port_bits(port)}
                layout = {port: definition.port_bits(port) for port in definition.ports}
            elif instance.cell in cell_pins:
                pins = cell_pins[instance.cell]
                layout = {}
                directions = {}
                for pin, (direction, msb, lsb) in pins.items():
                    if msb == lsb == 0:
                        layout[pin] = [pin]
                    else:
                        step = -1 if msb >= lsb else 1
                        layout[pin] = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                    for bit in layout[pin]:
                        directions[bit] = direction
            else:
                raise NetlistError(f"{module.name}: no model of cell {instance.cell} ({instance.name})")
            connected = {}
            for pin, bits in instance.pins.items():
                if pin not in layout:
                    raise NetlistError(f"{module.name}: {instance.cell} has no pin {pin} ({instance.name})")
                if bits and len(bits) != len(layout[pin]):
                    raise NetlistError(f"{module.name}: pin {pin} of {instance.name} has {len(bits)} bits")
                for pin_bit, net in zip(layout[pin], bits):
                    connected[pin_bit] = net
            instance.pins = connected
            instance.outputs = {bit for bit, direction in directions.items() if direction == "output"}
            for pin_bit, net in connected.items():
                if pin_bit in instance.outputs and not net.startswith("1'b"):
                    root = module.find(net)
                    if root in module.drivers:
                        raise NetlistError(f"{module.name}: net {net} has two drivers")
                    module.drivers[root] = (instance, pin_bit)
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    module.drivers[module.find(bit)] = (None, bit)
    return modules


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def driver(module, net):
    if net is None:
        return None
    return module.drivers.get(module.find(net))


def trace_source(module, net, through_gates=False):
    """Follow a net back through buffers to an input port or a cell pin.

    Returns (kind, value, inverted): kind is 'port', 'pin', 'const' or 'open'.
    """
    inverted = False
    for _ in range(10000):
        if net is None:
            return "open", None, inverted
        if net.startswith("1'b"):
            return "const", net, inverted
        found = driver(module, net)
        if found is None:
            return "open", net, inverted
        instance, pin = found
        if instance is None:
            return "port", pin, inverted
        if BUFFER.match(instance.cell) and pin == "X":
            net = instance.net("A")
        elif INVERTER.match(instance.cell) and pin == "Y":
            inverted = not inverted
            net = instance.net("A")
        elif through_gates and CLOCK_GATE.match(instance.cell) and pin == "GCLK":
            net = instance.net("CLK")
        elif AND_GATE.match(instance.cell) and pin in ("X", "Y"):
            passed = None
            for data, enable in (("A", "B"), ("B", "A")):
                kind, value, enable_inverted = trace_source(module, instance.net(enable))
                if kind == "port" and value in SHIFT_HIGH and not enable_inverted:
                    passed = instance.net(data)
            if passed is None:
                return "pin", (instance, pin), inverted
            if AND_GATE.match(instance.cell).group(1):
                inverted = not inverted
            net = passed
        else:
            return "pin", (instance, pin), inverted
    raise NetlistError(f"{module.name}: buffer loop at {net}")


class Chain:
    def __init__(self, port):
        self.port = port
        self.flops = []           # (path, instance), scan_out end first
        self.errors = []
        self.start = None


def trace_chain(modules, module, out_bit, path="", chain=None):
    """Walk one chain back from an output port bit of module."""
    chain = chain or Chain(out_bit)
    net = out_bit
    where = f"{path}{out_bit}"
    for _ in range(1000000):
        kind, value, inverted = trace_source(module, net)
        if kind == "pin":
            instance, pin = value
            if not (SCAN_FLOP.match(instance.cell) and pin == "Q") and instance.cell not in modules:
                chain.errors.append(f"{where} driven by {instance.cell} {path}{instance.name}/{pin}")
                return chain, None
        if inverted:
            chain.errors.append(f"inverted scan path at {where}")
            return chain, None
        if kind == "port":
            return chain, value
        if kind == "const":
            chain.errors.append(f"{where} tied to {value}")
            return chain, None
        if kind == "open":
            chain.errors.append(f"{where} is not driven")
            return chain, None
        instance, pin = value
        if SCAN_FLOP.match(instance.cell) and pin == "Q":
            key = (path, instance)
            if key in chain.flops:
                chain.errors.append(f"loop at {path}{instance.name}")
                return chain, None
            chain.flops.append(key)
            net = instance.net("SCD")
            where = f"{path}{instance.name}/SCD"
        elif instance.cell in modules:
            inner = modules[instance.cell]
            chain, entry = trace_chain(modules, inner, pin, f"{path}{instance.name}/", chain)
            if entry is None:
                return chain, None
            net = instance.net(entry)
            where = f"{path}{instance.name}/{entry}"
        else:
            chain.errors.append(f"{where} driven by {instance.cell} {path}{instance.name}/{pin}")
            return chain, None
    raise NetlistError("chain trace did not end")


def resolve(modules, top, path, net, through_gates):
    """Trace a net inside a hierarchical path up to the top's input port."""
    scopes = []
    current = top
    for name in [part for part in path.split("/") if part]:
        instance = current.instances[name]
        scopes.append((current, instance))
        current = modules[instance.cell]
    while True:
        kind, value, inverted = trace_source(current, net, through_gates)
        if kind != "port" or not scopes:
            return kind, value, inverted
        current, instance = scopes.pop()
        net = instance.net(value)


def scan_flops(modules, module, path=""):
    """Every scan flop under module, as (path, instance)."""
    found = []
    for instance in module.instances.values():
        if SCAN_FLOP.match(instance.cell):
            found.append((path, instance))
        elif instance.cell in modules:
            found.extend(scan_flops(modules, modules[instance.cell], f"{path}{instance.name}/"))
    return found
