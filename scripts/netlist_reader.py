"""Cells and connectivity of a flat gate-level netlist (Verilog) or a DEF."""

import gzip
import re


class NetlistError(Exception):
    pass


class Design:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.port_nets = {}
        self.members = {}

    def connect(self, cell, pin, net):
        self.pins.setdefault(cell, {})[pin] = net
        self.members.setdefault(net, []).append((cell, pin))

    def net(self, cell, pin):
        return self.pins.get(cell, {}).get(pin)


def read_design(path):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return read_def(path)
    return read_verilog(path)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["<const%s>" % b for b in bits]


class VerilogParser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0
        self.ranges = {}

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError("expected '%s' at '%s' (token %d)" % (expected, token, self.position))
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def declared_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits_of(self, name):
        declared = self.ranges.get(name)
        if declared is None:
            return [name]
        high, low = declared
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]

    # an expression on a pin or in an assign: name, name[i], name[h:l], constant or {..}
    def expression(self):
        token = self.take()
        if token == "{":
            if self.items[self.position].isdigit() and self.items[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                bits = self.expression()
                self.take("}")
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError("unexpected '%s' in a concatenation at token %d" % (separator, self.position))
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits("32'd" + token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (token, i) for i in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (token, high)]
        return self.bits_of(token)

    def parse(self):
        design = Design()
        modules = 0
        aliases = []
        while self.peek() is not None:
            if self.take() != "module":
                continue
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be flat")
            design.top = self.take()
            self.skip_statement()
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    declared = self.declared_range()
                    while True:
                        name = self.take()
                        if declared:
                            self.ranges[name] = declared
                        if token in ("input", "output", "inout"):
                            for bit in self.bits_of(name):
                                design.ports[bit] = token
                        if self.take() == ";":
                            break
                elif token == "assign":
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    self.take(";")
                    if len(left) != len(right):
                        raise NetlistError("assign of unequal widths at token %d" % self.position)
                    aliases += zip(left, right)
                elif token in ("parameter", "localparam", "specify", "timeunit", "timeprecision"):
                    self.skip_statement()
                else:
                    master = token
                    if self.peek() == "#":
                        raise NetlistError("parameterised instance of %s is not a leaf cell" % master)
                    name = self.take()
                    self.take("(")
                    while self.peek() != ")":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        bits = [] if self.peek() == ")" else self.expression()
                        self.take(")")
                        if len(bits) == 1:
                            design.connect(name, pin, bits[0])
                        else:
                            for index, bit in enumerate(reversed(bits)):
                                design.connect(name, "%s[%d]" % (pin, index), bit)
                        if self.peek() == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                    design.cells[name] = master
        if not modules:
            raise NetlistError("no module in the netlist")
        resolve_aliases(design, aliases)
        for port in design.ports:
            design.port_nets.setdefault(port, port)
        return design


def resolve_aliases(design, aliases):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = find(left), find(right)
        if a == b:
            continue
        # ports keep their own name so that a port reads as a member of its net
        if a in design.ports and b not in design.ports:
            parent[b] = a
        else:
            parent[a] = b
    if not parent:
        return
    members = {}
    for cell, pins in design.pins.items():
        for pin, net in pins.items():
            root = find(net)
            pins[pin] = root
            members.setdefault(root, []).append((cell, pin))
    design.members = members
    for port in design.ports:
        design.port_nets[port] = find(port)


def read_verilog(path):
    with open_text(path) as handle:
        return VerilogParser(handle.read()).parse()


# def

def unescape_def(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design.top = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    design.cells[unescape_def(statement[1])] = statement[2]
                elif section == "PINS":
                    port = unescape_def(statement[1])
                    net = unescape_def(statement[statement.index("NET") + 1]) if "NET" in statement else port
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INPUT"
                    design.ports[port] = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
                    design.port_nets[port] = net
                elif section == "NETS":
                    read_def_net(design, statement)
            statement = []
    if not design.cells:
        raise NetlistError("no COMPONENTS in %s" % path)
    return design


def read_def_net(design, statement):
    net = unescape_def(statement[1])
    index = 2
    while index < len(statement):
        if statement[index] == "+":
            break
        if statement[index] == "(":
            owner, pin = statement[index + 1], statement[index + 2]
            if owner != "PIN":
                design.connect(unescape_def(owner), unescape_def(pin), net)
            index += 4
        else:
            index += 1
