import gzip
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")
MASTER = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(?:x\d+(?:p\d+)?f?|xp\d+)(?:_ASAP7_75t_(?P<vt>[A-Z]+))?$")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
INVERTERS = ("INV", "CKINVDC")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}


def read_lef_pins(paths):
    directions = {}
    for path in paths:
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
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def constant_bits(value):
    width, digits = value.split("'")
    radix = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
    number = int(digits[1:].replace("_", ""), radix)
    return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.items = []
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                self.items.append(("id", re.sub(r"([/\[\]])", r"\\\1", escaped)))
            elif name is not None:
                self.items.append(("id", name))
            elif constant is not None:
                self.items.append(("const", constant))
            elif number is not None:
                self.items.append(("num", number))
            else:
                self.items.append(("sym", symbol))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self):
        item = self.items[self.position]
        self.position += 1
        return item

    def expect(self, symbol):
        kind, value = self.take()
        if value != symbol:
            raise ValueError(f"expected {symbol!r}, found {value!r} at token {self.position}")

    def connection(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.connection())
                kind, value = self.take()
                if value == "}":
                    return bits
        if kind == "const":
            return constant_bits(value)
        if kind != "id":
            raise ValueError(f"unexpected {value!r} in a connection")
        if self.peek()[1] == "[":
            self.take()
            index = self.take()[1]
            self.expect("]")
            return [f"{value}[{index}]"]
        return [value]


def read_netlist(path, directions):
    netlist = Netlist()
    with open(path) as source:
        parser = Parser(source.read())
    while parser.peek()[0] is not None:
        kind, value = parser.take()
        if kind != "id":
            continue
        if value == "module":
            while parser.take()[1] != ";":
                pass
            continue
        if value == "endmodule":
            continue
        if value == "assign":
            target = parser.connection()
            parser.expect("=")
            source = parser.connection()
            parser.expect(";")
            for port, net in zip(target, source):
                netlist.aliases[port] = net
            continue
        if value in ("input", "output", "wire"):
            role = value
            width = None
            names = []
            while True:
                kind, item = parser.take()
                if item == ";":
                    break
                if item == "[":
                    high = int(parser.take()[1])
                    parser.expect(":")
                    low = int(parser.take()[1])
                    parser.expect("]")
                    width = (high, low)
                elif kind == "id":
                    names.append(item)
            for name in names:
                if width is None:
                    bits = [name]
                else:
                    step = -1 if width[0] >= width[1] else 1
                    bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                if role == "input":
                    netlist.inputs.extend(bits)
                elif role == "output":
                    netlist.outputs.extend(bits)
            continue
        master = value
        name = parser.take()[1]
        parser.expect("(")
        pins = {}
        while True:
            kind, item = parser.take()
            if item == ")":
                break
            if item == ",":
                continue
            if item != ".":
                raise ValueError(f"{path}: instance {name}: unexpected {item!r}")
            pin = parser.take()[1]
            parser.expect("(")
            bits = [] if parser.peek()[1] == ")" else parser.connection()
            parser.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        parser.expect(";")
        netlist.instances[name] = (master, pins)

    for name, (master, pins) in netlist.instances.items():
        pin_directions = directions.get(master)
        if pin_directions is None:
            raise ValueError(f"{path}: no LEF for {master}")
        for pin, net in pins.items():
            if pin_directions.get(pin) == "OUTPUT":
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    for port in netlist.inputs:
        netlist.driver[port] = ("port", port)
    return netlist


def function_of(master):
    match = MASTER.match(master)
    return match.group("base") if match else master


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def is_buffer(master):
    return function_of(master) in BUFFERS


def is_inverter(master):
    return function_of(master) in INVERTERS


def is_physical(master):
    return master.startswith(PHYSICAL)


def is_tie(master):
    return master.startswith("TIE")


def platform_lefs(platform):
    return [f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef", f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
            f"{platform}/lef/fakeram_256x128.lef", f"{platform}/lef/fakeram7_64x256.lef",
            f"{platform}/lef/fakeram_256x64.lef"]




def read_liberty_functions(paths):
    # each output pin's function as python source over big integers
    functions = {}
    cell = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)")
    function = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        current_cell = None
        current_pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = cell.match(line)
                if match:
                    current_cell = match.group(1)
                    current_pin = None
                    continue
                match = pin.match(line)
                if match:
                    current_pin = match.group(1)
                    continue
                match = function.match(line)
                if match and current_cell and current_pin:
                    functions.setdefault(current_cell, {})[current_pin] = python_expression(match.group(1))
    return functions


def python_expression(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']", text)
    position = 0

    def primary():
        nonlocal position
        item = items[position]
        position += 1
        if item == "!":
            return f"(~{primary()} & M)"
        if item == "(":
            inner = disjunction()
            position += 1
            result = f"({inner})"
        elif item in ("0", "1"):
            result = "0" if item == "0" else "M"
        else:
            result = f"v['{item}']"
        while position < len(items) and items[position] == "'":
            position += 1
            result = f"(~{result} & M)"
        return result

    def conjunction():
        nonlocal position
        terms = [primary()]
        while position < len(items) and (items[position] in ("*", "&") or items[position] not in ("+", "|", "^", ")")):
            if items[position] in ("*", "&"):
                position += 1
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        nonlocal position
        terms = [conjunction()]
        while position < len(items) and items[position] == "^":
            position += 1
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        nonlocal position
        terms = [exclusive()]
        while position < len(items) and items[position] in ("+", "|"):
            position += 1
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    return disjunction()
