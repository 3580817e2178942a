import glob
import os
import re

CONSTANTS = {"0": "1'b0", "1": "1'b1"}


class CheckError(Exception):
    pass


def verdict(name, passed, text):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {text}")
    return 0 if passed else 1


def run(name, main):
    try:
        status = main()
    except CheckError as error:
        print(f"{name}: FAIL cannot run: {error}")
        return 2
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{name}: FAIL cannot run: {type(error).__name__}: {error}")
        return 2
    return status


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    with open(path) as handle:
        return handle.read()


# library views

def platform_lefs():
    root = os.environ.get("FLOW_HOME")
    if not root:
        raise CheckError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    lef_dir = os.path.join(root, "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(lef_dir, "fakeram7_*.lef")))
    lefs += sorted(glob.glob(os.path.join(lef_dir, "fakeregfile_*.lef")))
    if not lefs:
        raise CheckError(f"no cell LEF in {lef_dir}")
    return lefs


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        definitions = False
        for line in read_text(path).splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and macro is None:
                macro = {"class": "", "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif pin is None and words[1] in masters and masters[words[1]] is macro:
                    macro = None
    return masters


# structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<directive>`[^\n]*)
  | (?P<other>.)
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f"{path}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        width = max(value.bit_length(), 1)
        digits = format(value, "b")
    else:
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "d":
            digits = format(int(digits), "b")
        elif base in "oh":
            size = 3 if base == "o" else 4
            digits = "".join(char * size if char in "xz?" else format(int(char, 16), f"0{size}b") for char in digits)
    digits = digits.rjust(width, "0")[-width:]
    return [CONSTANTS.get(char, "1'bx") for char in digits]


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.loads = {}
        self.drivers = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def merge(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first == second:
            return
        if second.startswith("1'b") or second in self.ports:
            first, second = second, first
        self.aliases[second] = first


class Parser:
    def __init__(self, tokens, path, netlist):
        self.tokens = tokens
        self.position = 0
        self.path = path
        self.netlist = netlist

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise CheckError(f"{self.path}:{token[2]}: expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def fail(self, text):
        raise CheckError(f"{self.path}:{self.peek()[2]}: {text}")

    def number(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def bits_of(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            if self.peek()[1] == "}":
                self.fail("empty concatenation")
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = self.number()
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression()
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            self.fail(f"unexpected {value!r} in an expression")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return self.bits_of(value, high, low)
            self.take("]")
            return [f"{value}[{high}]"]
        if value in self.netlist.widths:
            high, low = self.netlist.widths[value]
            return self.bits_of(value, high, low)
        return [value]

    def module(self):
        self.take("module")
        netlist = self.netlist
        if netlist.top is not None:
            self.fail(f"a second module after {netlist.top}: the checks read flat netlists only")
        netlist.top = self.take()[1]
        header = []
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value, _ = self.take()
                if kind == "name" and value not in ("input", "output", "inout", "wire"):
                    header.append(value)
                elif value not in (",", "input", "output", "inout", "wire"):
                    self.fail(f"port declarations in the module header are not read ({value!r})")
            self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif value == "assign":
                self.assign()
            elif kind == "name":
                self.instance()
            else:
                self.fail(f"unexpected {value!r}")
        netlist.port_order = [bit for name in header for bit in self.expand(name)]
        missing = [name for name in header if not all(bit in netlist.ports for bit in self.expand(name))]
        if missing:
            raise CheckError(f"{self.path}: header ports without declaration: {', '.join(missing[:5])}")

    def expand(self, name):
        if name in self.netlist.widths:
            high, low = self.netlist.widths[name]
            return self.bits_of(name, high, low)
        return [name]

    def declaration(self):
        kind = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            bounds = self.range()
        while True:
            name = self.take()[1]
            if bounds is not None:
                self.netlist.widths[name] = bounds
            if kind in ("input", "output", "inout"):
                for bit in self.expand(name):
                    self.netlist.ports[bit] = kind
            if kind in ("supply0", "supply1"):
                for bit in self.expand(name):
                    self.netlist.merge(CONSTANTS[kind[-1]], bit)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.netlist.merge(source, target)

    def instance(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.fail(f"parameters on instance of {master} are not read")
        name = self.take()[1]
        instance = Instance(name, master)
        if name in self.netlist.instances:
            self.fail(f"instance {name} declared twice")
        self.netlist.instances[name] = instance
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"positional connections on {name} are not read")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")


def read_netlist(path, masters):
    tokens = tokenize(read_text(path), path)
    netlist = Netlist()
    parser = Parser(tokens, path, netlist)
    while parser.peek()[0] != "end":
        if parser.peek()[1] != "module":
            parser.fail(f"unexpected {parser.peek()[1]!r} outside a module")
        parser.module()
    if netlist.top is None:
        raise CheckError(f"{path}: no module")
    connect(netlist, masters, path)
    return netlist


def connect(netlist, masters, path):
    unknown = sorted({instance.master for instance in netlist.instances.values() if instance.master not in masters})
    if unknown:
        raise CheckError(f"{path}: no LEF view of {', '.join(unknown[:8])}")
    for port, direction in netlist.ports.items():
        net = netlist.net(port)
        if direction == "input":
            netlist.drivers.setdefault(net, []).append(("port", port))
        else:
            netlist.loads.setdefault(net, []).append(("port", port))
    for instance in netlist.instances.values():
        pins = masters[instance.master]["pins"]
        for pin, net in list(instance.pins.items()):
            if pin not in pins:
                raise CheckError(f"{path}: {instance.name} ({instance.master}) has no pin {pin}")
            net = netlist.net(net)
            instance.pins[pin] = net
            if pins[pin]["use"] in ("POWER", "GROUND"):
                continue
            if pins[pin]["direction"] == "OUTPUT":
                netlist.drivers.setdefault(net, []).append((instance.name, pin))
            else:
                netlist.loads.setdefault(net, []).append((instance.name, pin))
    for net in list(netlist.drivers) + list(netlist.loads):
        if net.startswith("1'b"):
            netlist.drivers.setdefault(net, [("constant", net)])


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    return match.group(1) if match else None


def plural(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"
