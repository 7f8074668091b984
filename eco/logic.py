"""Gate-level netlists as one shared AIG: cell functions, registers, clock gates and proofs by ABC."""

import gzip
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist_reader import Design, NetlistError, read_verilog  # noqa: E402


class LogicError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.gate_enables = []
        self.gate_clock = None
        self.gate_out = None
        self.bus_pins = set()
        self.area = 0.0

    @property
    def is_flop(self):
        return self.next_state is not None

    @property
    def is_gate(self):
        return self.gate_out is not None

    @property
    def is_box(self):
        return not self.is_flop and not self.is_gate and any(f is None for f in self.outputs.values())


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


ATTRIBUTE = re.compile(r'^\s*([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r'^\s*([A-Za-z_]+)\s*\(\s*"?([^,)"]*)"?\s*(?:,\s*"?([^)"]*)"?)?\)\s*\{')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip()
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                        pin = {"name": name, "bus": kind == "bus"}
                    elif cell is not None and kind == "ff":
                        cell.state = [name] + ([group.group(3).strip()] if group.group(3) else [])
                    continue
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    top = stack[-1] if stack else None
                    if top == "cell" and key == "area":
                        cell.area = float(value)
                    elif top in ("pin", "bus") and pin is not None and len(stack) == 3:
                        pin[key] = value
                    elif top == "ff" and key in ("next_state", "clocked_on"):
                        setattr(cell, key, value)
                depth = line.count("{") - line.count("}")
                if group is None and depth < 0:
                    for _ in range(-depth):
                        kind = stack.pop() if stack else None
                        if kind in ("pin", "bus") and pin is not None and len(stack) == 2:
                            finish_pin(cell, pin)
                            pin = None
                        elif kind == "cell":
                            cell = None
    return cells


def finish_pin(cell, pin):
    name = pin["name"]
    if pin.get("bus"):
        cell.bus_pins.add(name)
    direction = pin.get("direction")
    if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true":
        cell.gate_enables.append(name)
    if pin.get("clock_gate_clock_pin") == "true":
        cell.gate_clock = name
    if pin.get("clock_gate_out_pin") == "true":
        cell.gate_out = name
    if direction == "input":
        cell.inputs.append(name)
    elif direction == "output":
        cell.outputs[name] = pin.get("function")


# boolean expressions of liberty: ! and ' for not, & * and space for and, | + for or, ^ for xor

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")


def parse_expression(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise LogicError("can't read the function %r" % text)
        items.append(match.group(1))
        position = match.end()
    items.append(None)
    index = [0]

    def peek():
        return items[index[0]]

    def take():
        index[0] += 1
        return items[index[0] - 1]

    def disjunction():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        node = unary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")", "'")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            node = ("not", unary())
        elif peek() == "(":
            take()
            node = disjunction()
            if take() != ")":
                raise LogicError("unbalanced function %r" % text)
        else:
            token = take()
            if token is None:
                raise LogicError("function %r ends early" % text)
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = disjunction()
    if peek() is not None:
        raise LogicError("can't read the function %r" % text)
    return tree


def expression_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(expression_pins(child) for child in tree[1:]))


# and-inverter graph: literal 2*v (+1 inverted), variable 0 is the constant

class Aig:
    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.inputs = {}
        self.input_names = []
        self.strash = {}

    def input(self, name):
        literal = self.inputs.get(name)
        if literal is None:
            literal = 2 * len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            self.inputs[name] = literal
            self.input_names.append(name)
        return literal

    def is_input(self, literal):
        return self.left[literal >> 1] == -1

    def AND(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        literal = self.strash.get(key)
        if literal is None:
            literal = 2 * len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.strash[key] = literal
        return literal

    def OR(self, a, b):
        return self.AND(a ^ 1, b ^ 1) ^ 1

    def XOR(self, a, b):
        return self.OR(self.AND(a, b ^ 1), self.AND(a ^ 1, b))

    def MUX(self, select, one, zero):
        return self.OR(self.AND(select, one), self.AND(select ^ 1, zero))

    def build(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            if tree[1] not in pins:
                raise LogicError("function reads the unknown pin %s" % tree[1])
            return pins[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], pins) ^ 1
        a, b = self.build(tree[1], pins), self.build(tree[2], pins)
        return {"and": self.AND, "or": self.OR, "xor": self.XOR}[kind](a, b)

    def cone(self, literals):
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            variable = stack.pop()
            if variable in seen or variable == 0:
                continue
            seen.add(variable)
            if self.left[variable] >= 0:
                stack.append(self.left[variable] >> 1)
                stack.append(self.right[variable] >> 1)
        return seen

    def simulate(self, patterns, width):
        """Values of every variable, bit-parallel; patterns maps input names to integers of width bits."""
        mask = (1 << width) - 1
        values = [0] * len(self.left)
        for name, literal in self.inputs.items():
            values[literal >> 1] = patterns[name] & mask
        left, right = self.left, self.right
        for variable in range(1, len(left)):
            a = left[variable]
            if a < 0:
                continue
            b = right[variable]
            x = values[a >> 1] ^ (mask if a & 1 else 0)
            y = values[b >> 1] ^ (mask if b & 1 else 0)
            values[variable] = x & y
        return Values(values, mask)

    def write_aiger(self, path, outputs):
        """Binary AIGER of the cones of outputs, with every input of the AIG kept in order."""
        used = sorted(self.cone(outputs))
        number = {0: 0}
        for name in self.input_names:
            number[self.inputs[name] >> 1] = len(number)
        ands = [v for v in used if self.left[v] >= 0]
        for variable in ands:
            number[variable] = len(number)

        def renumber(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        with open(path, "wb") as handle:
            handle.write(b"aig %d %d 0 %d %d\n" % (len(number) - 1, len(self.input_names), len(outputs), len(ands)))
            for literal in outputs:
                handle.write(b"%d\n" % renumber(literal))
            for variable in ands:
                lhs = 2 * number[variable]
                a, b = renumber(self.left[variable]), renumber(self.right[variable])
                if a < b:
                    a, b = b, a
                handle.write(encode(lhs - a) + encode(a - b))


class Values:
    def __init__(self, values, mask):
        self.values = values
        self.mask = mask

    def __getitem__(self, literal):
        value = self.values[literal >> 1]
        return value ^ self.mask if literal & 1 else value


def encode(number):
    out = bytearray()
    while number & ~0x7F:
        out.append((number & 0x7F) | 0x80)
        number >>= 7
    out.append(number)
    return bytes(out)


# proofs

def prove_zero(aig, outputs, work_dir, budget=600):
    """Each literal of outputs is proved 0 for every input, or shown 1 for some. Returns the indexes shown 1.

    ABC's iprove stops at the first output that can be 1, which then counts as different and is taken out before
    the next call. Anything else than a clean answer (undecided, a time-out, an unread line) raises.
    """
    remaining = list(range(len(outputs)))
    different = []
    path = os.path.join(work_dir, "miter.aig")
    while remaining:
        aig.write_aiger(path, [outputs[i] for i in remaining])
        try:
            run = subprocess.run(["yosys-abc", "-c", "read_aiger %s; iprove" % path], capture_output=True, text=True,
                                 timeout=budget)
        except subprocess.TimeoutExpired:
            raise LogicError("ABC gave no answer within %d s on %d miter outputs" % (budget, len(remaining)))
        text = run.stdout + run.stderr
        if run.returncode != 0:
            raise LogicError("ABC failed:\n" + text[-2000:])
        found = re.search(r"^(UNSATISFIABLE|SATISFIABLE \(output = (\d+)\)|UNDECIDED)", text, re.M)
        if not found:
            raise LogicError("ABC printed no verdict:\n" + text[-2000:])
        if found.group(1) == "UNSATISFIABLE":
            return different
        if found.group(1) == "UNDECIDED":
            raise LogicError("ABC left %d miter outputs undecided" % len(remaining))
        index = remaining.pop(int(found.group(2)))
        different.append(index)
    return different


# netlists

FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")


def register_name(instance):
    """The RTL register of a flop instance: synthesis appends the kind of flop, which may change with the RTL."""
    return FLOP_SUFFIX.sub("", instance)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Cells, connections, ports and placement of a DEF (names without the DEF's escapes)."""
    design = Design()
    design.places = {}
    design.units = 1000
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
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design.units = int(words[3])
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
                    name = unescape(statement[1])
                    design.cells[name] = statement[2]
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in statement:
                            at = statement.index(keyword)
                            design.places[name] = (int(statement[at + 2]), int(statement[at + 3]))
                elif section == "PINS":
                    port = unescape(statement[1])
                    net = unescape(statement[statement.index("NET") + 1]) if "NET" in statement else port
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INPUT"
                    design.ports[port] = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
                    design.port_nets[port] = net
                elif section == "NETS":
                    net = unescape(statement[1])
                    index = 2
                    while index < len(statement) and statement[index] != "+":
                        if statement[index] == "(":
                            owner, pin = statement[index + 1], statement[index + 2]
                            if owner != "PIN":
                                design.connect(unescape(owner), unescape(pin), net)
                            index += 4
                        else:
                            index += 1
            statement = []
    if not design.cells:
        raise NetlistError("no COMPONENTS in %s" % path)
    return design


def read_netlist(path):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return read_def(path)
    design = read_verilog(path)
    design.places = {}
    design.units = 1000
    return design


class Model:
    """The functions of one netlist's nets over the shared variables of an AIG.

    Variables: in:PORT for inputs, reg:NAME for the stored value of a register (its D side, whatever the polarity of
    the flop's outputs), box:INSTANCE/PIN for a macro's outputs. Inputs held by constants are not variables.
    """

    def __init__(self, design, cells, aig, constants):
        self.design = design
        self.cells = cells
        self.aig = aig
        self.constants = constants
        self.literal = {}
        self.driver = {}
        self.registers = {}
        self.boxes = set()
        for name, master in design.cells.items():
            cell = cells.get(master)
            pins = design.pins.get(name, {})
            if cell is None:
                if pins:
                    raise LogicError("%s: no library cell %s" % (name, master))
                continue
            for pin, net in pins.items():
                if pin in cell.outputs or base_pin(pin) in cell.bus_pins and base_pin(pin) in cell.outputs:
                    if net in self.driver:
                        raise LogicError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
            if cell.is_flop:
                register = register_name(name)
                if register in self.registers:
                    raise LogicError("two flops for register %s" % register)
                self.registers[register] = name
            elif cell.is_box:
                self.boxes.add(name)
        self.port_of_net = {}
        for port, direction in design.ports.items():
            net = design.port_nets.get(port, port)
            if direction == "input":
                self.port_of_net[net] = port

    def cell_of(self, instance):
        return self.cells[self.design.cells[instance]]

    def net(self, net):
        """The literal of a net, built on demand without recursion."""
        if net in self.literal:
            return self.literal[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.literal:
                stack.pop()
                continue
            needed = self.fanin(current)
            missing = [n for n in needed if n not in self.literal]
            if missing:
                if len(stack) > 200000:
                    raise LogicError("combinational loop through %s" % current)
                stack.extend(missing)
                continue
            self.literal[current] = self.evaluate(current)
            stack.pop()
        return self.literal[net]

    def fanin(self, net):
        if net.startswith("<const") or net in self.port_of_net or net not in self.driver:
            return []
        instance, pin = self.driver[net]
        cell = self.cell_of(instance)
        if cell.is_flop or cell.is_box:
            return []
        if cell.is_gate:
            raise LogicError("the clock gate output %s/%s reaches data" % (instance, pin))
        function = cell.outputs[pin]
        pins = self.design.pins[instance]
        return [pins[p] for p in expression_pins(parse_cached(function)) if p in pins]

    def evaluate(self, net):
        if net in ("<const0>", "<const1>"):
            return int(net[6])
        if net.startswith("<const"):
            raise LogicError("an x or z constant reaches logic")
        if net in self.port_of_net:
            port = self.port_of_net[net]
            if port in self.constants:
                return self.constants[port]
            return self.aig.input("in:" + port)
        if net not in self.driver:
            raise LogicError("net %s has no driver" % net)
        instance, pin = self.driver[net]
        cell = self.cell_of(instance)
        if cell.is_flop:
            literal = self.aig.input("reg:" + register_name(instance))
            state = literal ^ stored_inversion(cell)
            values = {cell.state[0]: state}
            if len(cell.state) > 1:
                values[cell.state[1]] = state ^ 1
            return self.aig.build(parse_cached(cell.outputs[pin]), values)
        if cell.is_box:
            return self.aig.input("box:%s/%s" % (instance, pin))
        tree = parse_cached(cell.outputs[pin])
        pins = self.design.pins[instance]
        values = {}
        for name in expression_pins(tree):
            if name not in pins:
                raise LogicError("%s/%s is not connected" % (instance, name))
            values[name] = self.literal[pins[name]]
        return self.aig.build(tree, values)

    def clock(self, instance, pin):
        """The clock root of a pin, its inversion and the literal of the clock gates' enables on the way."""
        net = self.design.pins[instance][pin]
        enable = 1
        inverted = 0
        for _ in range(1000):
            if net in self.port_of_net:
                return self.port_of_net[net], inverted, enable
            if net not in self.driver:
                raise LogicError("clock of %s/%s: net %s has no driver" % (instance, pin, net))
            driver, out = self.driver[net]
            cell = self.cell_of(driver)
            pins = self.design.pins[driver]
            if cell.is_gate:
                gate = 0
                for name in cell.gate_enables:
                    gate = self.aig.OR(gate, self.net(pins[name]))
                enable = self.aig.AND(enable, gate)
                net = pins[cell.gate_clock]
                continue
            tree = parse_cached(cell.outputs.get(out) or "0")
            inputs = expression_pins(tree)
            if len(inputs) != 1:
                raise LogicError("clock of %s/%s passes %s (%s), neither buffer nor gate" % (instance, pin, driver,
                                                                                            cell.name))
            source = inputs.pop()
            if tree == ("not", ("pin", source)):
                inverted ^= 1
            elif tree != ("pin", source):
                raise LogicError("clock of %s/%s passes %s (%s)" % (instance, pin, driver, cell.name))
            net = pins[source]
        raise LogicError("clock of %s/%s has no root" % (instance, pin))

    def next_state(self, register):
        """The value that the register stores at its next clock: the data where every gate passes, else its own."""
        instance = self.registers[register]
        cell = self.cell_of(instance)
        pins = self.design.pins[instance]
        values = {}
        for name in expression_pins(parse_cached(cell.next_state)):
            if name not in pins:
                raise LogicError("%s/%s is not connected" % (instance, name))
            values[name] = self.net(pins[name])
        data = self.aig.build(parse_cached(cell.next_state), values) ^ stored_inversion(cell)
        root, inverted, enable = self.clock(instance, cell.clocked_on.strip())
        own = self.aig.input("reg:" + register)
        return (root, inverted), self.aig.MUX(enable, data, own)

    def box_inputs(self):
        """Data and control pins of the macros, with the clock pins traced like a register's."""
        points = {}
        for instance in sorted(self.boxes):
            cell = self.cell_of(instance)
            for pin, net in sorted(self.design.pins[instance].items()):
                if base_pin(pin) not in cell.inputs:
                    continue
                if base_pin(pin) == "clk":
                    root, inverted, enable = self.clock(instance, pin)
                    points["boxclk:%s/%s" % (instance, pin)] = ((root, inverted), enable)
                else:
                    points["boxin:%s/%s" % (instance, pin)] = (None, self.net(net))
        return points


def base_pin(pin):
    return pin.split("[")[0]


def stored_inversion(cell):
    """1 where the flop's state variable holds the complement of the stored data (ASAP7's IQN)."""
    return 1 if cell.state[0].upper().endswith("N") else 0


PARSED = {}


def parse_cached(text):
    tree = PARSED.get(text)
    if tree is None:
        tree = PARSED[text] = parse_expression(text)
    return tree


def random_patterns(names, width, seed):
    generator = random.Random(seed)
    return {name: generator.getrandbits(width) for name in names}


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def work_folder(path):
    os.makedirs(path, exist_ok=True)
    return path
