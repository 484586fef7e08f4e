"""Reader for flat gate netlists as the layout tools write them."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def tokens(text, path, keep_escapes=False):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value if keep_escapes else value[1:]
                kind = "name"
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


class Reader:
    def __init__(self, path, keep_escapes=False):
        with open(path) as source:
            self.items = list(tokens(source.read(), path, keep_escapes))
        self.path = path
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None, None)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def where(self):
        return f"{self.path}:{self.peek()[2]}"

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def net(self, widths):
        kind, value, line = self.peek()
        if kind == "constant":
            self.take()
            return [value]
        if value == "{":
            self.take("{")
            nets = self.net(widths)
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.net(widths)
            self.take("}")
            return nets
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: expected a net, found {value!r}")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read(path, keep_escapes=False):
    """Read the one module of a flat netlist; anything that is not understood is an error. With
    keep_escapes, escaped names keep their backslash, as they are written."""
    reader = Reader(path, keep_escapes)
    netlist = Netlist()
    reader.take("module")
    netlist.top = reader.take()
    reader.take("(")
    while reader.peek()[1] != ")":
        reader.take()
    reader.take(")")
    reader.take(";")

    while True:
        kind, word, line = reader.peek()
        if word == "endmodule":
            reader.take()
            break
        if word in ("input", "output", "inout", "wire"):
            reader.take()
            bits = reader.range()
            names = [reader.take()]
            while reader.peek()[1] == ",":
                reader.take(",")
                names.append(reader.take())
            reader.take(";")
            for name in names:
                if bits:
                    netlist.widths[name] = bits
                if word != "wire":
                    netlist.ports[name] = word
            continue
        if word == "assign":
            reader.take()
            left = reader.net(netlist.widths)
            reader.take("=")
            right = reader.net(netlist.widths)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}:{line}: assign of unequal widths")
            netlist.aliases += list(zip(left, right))
            continue
        if kind != "name":
            raise NetlistError(f"{reader.where()}: cannot read {word!r}")
        instance = Instance(reader.take(), reader.take(), line)
        reader.take("(")
        while reader.peek()[1] != ")":
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            nets = [] if reader.peek()[1] == ")" else reader.net(netlist.widths)
            reader.take(")")
            instance.pins[pin] = nets
            if reader.peek()[1] != ")":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        netlist.instances.append(instance)

    if reader.peek()[0] is not None:
        raise NetlistError(f"{reader.where()}: more than one module; the netlist must be flat")
    if not netlist.instances:
        raise NetlistError(f"{path}: no instances")
    return netlist


def port_bits(netlist, name):
    if name in netlist.widths:
        high, low = netlist.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]
