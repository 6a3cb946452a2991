import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)

FLOP = re.compile(r"sg13g2_s?df\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LOCKUP = "sg13g2_dllrq_1"


class NetlistError(Exception):
    pass


def tokens(text):
    text = COMMENTS.sub(" ", text)
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, items, filename):
        self.items = items
        self.filename = filename
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return (None, None)
        return self.items[self.position]

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.filename}: unexpected end of file")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.filename}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        kind, value = self.peek()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.filename}: expected an index, found {value!r}")
        self.position += 1
        return int(value)

    def range_opt(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            if self.take() != "module":
                continue
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                span = self.range_opt()
                while True:
                    name = self.take()
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if span is not None:
                        module.ranges[name] = span
                    if self.take() == ";":
                        break
            elif value == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            elif value in ("reg", "parameter", "localparam", "defparam", "specify"):
                raise NetlistError(f"{self.filename}: {value} in the structural module {module.name}")
            else:
                module.cells.append(self.cell(value, module))

    def cell(self, master, module):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.filename}: parameters on a {master} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        return (master, name, pins)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.filename}: unexpected {value!r} in {module.name}")
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        first = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
            self.take("]")
            step = -1 if first >= last else 1
            return [(name, index) for index in range(first, last + step, step)]
        self.take("]")
        return [(name, first)]


def constant_bits(text):
    if "'" not in text:
        raise NetlistError(f"unsized constant {text} in a connection")
    width, value = text.split("'")
    value = value.lower().lstrip("s")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0]]
    digits = value[1:].replace("_", "")
    if base == 2:
        text = digits
    elif any(digit in "xz?" for digit in digits):
        raise NetlistError(f"unknown digits in constant {text}")
    else:
        text = format(int(digits, base), "b")
    width = int(width) if width else len(text)
    text = text.rjust(width, "0")[-width:]
    return [("'" + digit, None) for digit in text]


def read_models(paths):
    """pin directions of the leaf cells, from the kit's own Verilog models"""
    directions = {}
    module_text = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule", re.DOTALL)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
    for path in paths:
        text = COMMENTS.sub(" ", open(path).read())
        for match in module_text.finditer(text):
            pins = {}
            for item in declaration.finditer(match.group(2)):
                for name in item.group(5).split(","):
                    name = name.strip()
                    if name and re.fullmatch(r"\w+", name):
                        pins[name] = item.group(1)
            directions[match.group(1)] = pins
    return directions


class Design:
    """one flat view of a top module and every module below it"""

    def __init__(self, paths, top, model_paths):
        self.modules = {}
        for path in paths:
            text = open(path).read()
            self.modules.update(Parser(tokens(text), path).modules())
        if top not in self.modules:
            raise NetlistError(f"module {top} is in none of {', '.join(paths)}")
        self.models = read_models(model_paths)
        self.top = self.modules[top]
        self.parent = []
        self.cells = []
        self.ports = {}
        self.flatten()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def flatten(self):
        self.constants = {}
        local = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                local[bit] = self.new_net()
                self.ports[bit] = (self.top.directions.get(port), local[bit])
        self.expand(self.top, "", local)
        for index, (path, master, pins) in enumerate(self.cells):
            self.cells[index] = (path, master, {pin: [self.find(net) for net in nets] for pin, nets in pins.items()})
        self.ports = {bit: (direction, self.find(net)) for bit, (direction, net) in self.ports.items()}
        self.constants = {value: self.find(net) for value, net in self.constants.items()}

    def net_of(self, local, bit):
        if bit[0].startswith("'"):
            if bit[0] not in self.constants:
                self.constants[bit[0]] = self.new_net()
            return self.constants[bit[0]]
        if bit not in local:
            local[bit] = self.new_net()
        return local[bit]

    def expand(self, module, prefix, local):
        for target, source in module.assigns:
            if len(target) != len(source):
                raise NetlistError(f"assign of {len(source)} bits to {len(target)} in {module.name}")
            for left, right in zip(target, source):
                self.union(self.net_of(local, left), self.net_of(local, right))
        for master, name, pins in module.cells:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                inner = {}
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {master} has no port {pin}")
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits on a {len(port_bits)}-bit port")
                    for inner_bit, outer_bit in zip(port_bits, bits):
                        inner[inner_bit] = self.net_of(local, outer_bit)
                self.expand(child, path + "/", inner)
            elif master in self.models:
                flat = {}
                for pin, bits in pins.items():
                    if pin not in self.models[master]:
                        raise NetlistError(f"{path}: {master} has no pin {pin}")
                    flat[pin] = [self.net_of(local, bit) for bit in bits]
                self.cells.append((path, master, flat))
            else:
                raise NetlistError(f"{path}: no model or module for {master}")

    def connections(self):
        """loads and drivers of every net"""
        loads = {}
        drivers = {}
        for index, (path, master, pins) in enumerate(self.cells):
            for pin, nets in pins.items():
                direction = self.models[master][pin]
                table = drivers if direction == "output" else loads
                for net in nets:
                    table.setdefault(net, []).append((index, pin))
        return loads, drivers


def port_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def clock_mux_prefixes(design):
    """name prefixes of the glitch-free muxes, found by their hi-side gates as the scan insertion finds them"""
    return [path[:-len("u_gate_hi")] for path, master, pins in design.cells if path.endswith("u_gate_hi")]


def trace_chains(design, chains):
    """each chain from scan_in[i] through SCD/Q, buffers, inverters and lockup latches to scan_out[i]"""
    loads, drivers = design.connections()
    outputs = {net: bit for bit, (direction, net) in design.ports.items() if bit[0] == "scan_out"}
    for name in ("scan_in", "scan_out"):
        width = len(design.top.bits(name)) if name in design.top.directions else 0
        if width != chains:
            raise NetlistError(f"{design.top.name} has {width} {name} ports where {chains} chains are expected")

    def successors(net, inverted, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], inverted))
        for index, pin in loads.get(net, []):
            path, master, pins = design.cells[index]
            # a buffer whose output drives nothing (a dummy clock load, a dead repair buffer) ends there
            if BUFFER.match(master) and pin == "A":
                if "X" in pins:
                    found += successors(pins["X"][0], inverted, seen)
            elif INVERTER.match(master) and pin == "A":
                if "Y" in pins:
                    found += successors(pins["Y"][0], not inverted, seen)
            elif SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", index, inverted))
            elif master == LOCKUP and pin == "D":
                found.append(("latch", index, inverted))
        return found

    results = []
    owner = {}
    for chain in range(chains):
        net = design.ports[("scan_in", chain)][1]
        inverted = False
        members = []
        registers = 0
        latches = 0
        last = f"scan_in[{chain}]"
        error = None
        while True:
            found = successors(net, inverted, set())
            if not found:
                error = f"broken after {last}, whose output reaches no scan input"
                break
            if len(found) > 1:
                names = [port_name(item[1]) if item[0] == "port" else design.cells[item[1]][0] for item in found]
                error = f"forks after {last} to {', '.join(names[:4])}"
                break
            kind, target, inverted = found[0]
            if kind == "port":
                if target != ("scan_out", chain):
                    error = f"ends at {port_name(target)} after {last}"
                break
            path, master, pins = design.cells[target]
            if target in owner:
                error = f"reaches {path} a second time, already on chain {owner[target]}"
                break
            owner[target] = chain
            members.append(path)
            if kind == "flop":
                registers += 1
            else:
                latches += 1
            last = path
            net = pins["Q"][0]
        results.append({"chain": chain, "registers": registers, "latches": latches,
                        "inverted": inverted, "error": error, "members": members})

    # registers on no chain, those of the clock muxes excepted
    exempt = clock_mux_prefixes(design)
    unchained = []
    muxed = 0
    scan = 0
    for index, (path, master, pins) in enumerate(design.cells):
        if not (FLOP.match(master) or LATCH.match(master)):
            continue
        if index in owner:
            scan += master != LOCKUP
        elif any(path.startswith(prefix) for prefix in exempt):
            muxed += 1
        else:
            unchained.append(path)
    return results, {"scan": scan, "muxed": muxed, "unchained": unchained, "muxes": len(exempt)}
