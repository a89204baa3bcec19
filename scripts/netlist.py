# ----------------------------------------------------------------------------
# netlist.py    gate netlist and Liberty readers for the checks
# ----------------------------------------------------------------------------
import gzip
import itertools
import re

CONSTANTS = ("1'b0", "1'b1")


class NetlistError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.storage = None
        self.clock_gate = False
        self.clock_pins = []

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


class Storage:
    """One ff or latch group: its two state names and its update."""

    def __init__(self, kind, state, complement):
        self.kind = kind
        self.state = state
        self.complement = complement
        self.attributes = {}


GROUP = re.compile(r"^\s*(cell|pin|ff|latch|bus|bundle|statetable|[A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, wanted=None):
    """Cells of the Liberty files, limited to the names in wanted if given."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            pin = None
            storage = None
            for line in handle:
                if "{" in line:
                    match = GROUP.match(line)
                    kind = match.group(1) if match else "?"
                    argument = match.group(2).strip().strip('"') if match else ""
                    if kind == "cell" and len(stack) == 1:
                        cell = Cell(argument) if wanted is None or argument in wanted else None
                        if cell is not None:
                            cells[argument] = cell
                    elif cell is not None and kind == "pin" and len(stack) == 2:
                        pin = argument
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 2:
                        names = [name.strip() for name in argument.split(",")]
                        storage = Storage(kind, names[0], names[1] if len(names) > 1 else None)
                        cell.storage = storage
                    stack.append(kind)
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if "}" in line:
                    closed = stack.pop() if stack else None
                    if closed == "pin":
                        pin = None
                    elif closed in ("ff", "latch"):
                        storage = None
                    elif closed == "cell" and len(stack) == 1:
                        cell = None
                    continue
                if cell is None:
                    continue
                match = ATTRIBUTE.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif storage is not None and stack[-1] in ("ff", "latch"):
                    storage.attributes[key] = value
                elif pin is not None and stack[-1] == "pin":
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.append(pin)
                    elif key in ("function", "state_function"):
                        cell.functions[pin] = value
    return cells


# ============================================================================
# Boolean functions
# ============================================================================

class Function:
    """A Liberty function, evaluated in three values (0, 1, None)."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = [match for match in self.TOKEN.findall(text) if any(match)]
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise NetlistError("cannot read function %r" % text)
        self.names = sorted(self._names(self.tree))

    def _peek(self):
        if self.position < len(self.tokens):
            name, constant, symbol = self.tokens[self.position]
            return name or constant or symbol
        return None

    def _next(self):
        token = self._peek()
        self.position += 1
        return token

    def _or(self):
        terms = [self._xor()]
        while self._peek() in ("+", "|"):
            self._next()
            terms.append(self._xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def _xor(self):
        terms = [self._and()]
        while self._peek() == "^":
            self._next()
            terms.append(self._and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def _and(self):
        terms = [self._unary()]
        while self._peek() is not None and self._peek() not in ("+", "|", "^", ")"):
            if self._peek() in ("*", "&"):
                self._next()
            terms.append(self._unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def _unary(self):
        token = self._next()
        if token == "!":
            node = ("not", [self._unary()])
        elif token == "(":
            node = self._or()
            if self._next() != ")":
                raise NetlistError("unbalanced function %r" % self.text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("name", token)
        else:
            raise NetlistError("cannot read function %r" % self.text)
        while self._peek() == "'":
            self._next()
            node = ("not", [node])
        return node

    def _names(self, node):
        kind, value = node
        if kind == "name":
            return {value}
        if kind == "const":
            return set()
        return set().union(*(self._names(child) for child in value))

    def _evaluate(self, node, values):
        kind, value = node
        if kind == "const":
            return value
        if kind == "name":
            return values[value]
        results = [self._evaluate(child, values) for child in value]
        if kind == "not":
            return 1 - results[0]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2

    def _unknowns(self, values, alias):
        """Unknown inputs, one for each group of pins on one net."""
        alias = alias or {}
        unknown = []
        for name in self.names:
            if values.get(name) is None and alias.get(name, name) not in unknown:
                unknown.append(alias.get(name, name))
        return unknown, alias

    def _value(self, values, alias, choice):
        full = {name: value for name, value in values.items() if value is not None}
        for name in self.names:
            if name not in full:
                full[name] = choice[alias.get(name, name)]
        return self._evaluate(self.tree, full)

    def evaluate(self, values, alias=None):
        """Value for known inputs (0 or 1) and unknown ones (None). Pins that
        alias names as one (pins on one net) take one value."""
        unknown, alias = self._unknowns(values, alias)
        results = set()
        for choice in itertools.product((0, 1), repeat=len(unknown)):
            results.add(self._value(values, alias, dict(zip(unknown, choice))))
            if len(results) > 1:
                return None
        return results.pop()

    def follows(self, values, alias=None):
        """The one unknown input that the function still depends on, and
        whether it passes inverted; None if there is not exactly one."""
        unknown, alias = self._unknowns(values, alias)
        dependent = []
        for name in unknown:
            others = [other for other in unknown if other != name]
            for choice in itertools.product((0, 1), repeat=len(others)):
                assignment = dict(zip(others, choice))
                assignment[name] = 0
                low = self._value(values, alias, assignment)
                assignment[name] = 1
                if self._value(values, alias, assignment) != low:
                    dependent.append(name)
                    break
        if len(dependent) != 1:
            return None
        zeros = {name: 0 for name in unknown}
        return dependent[0], self._value(values, alias, zeros) == 1


# ============================================================================
# Structural Verilog
# ============================================================================

class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


TOKENS = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<symbol>.)
""", re.S | re.X)


def tokenize(text):
    for match in TOKENS.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


def constant_bits(text):
    if "'" not in text:
        width, digits, base = 32, text, 10
    else:
        size, rest = text.split("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        width = int(size) if size else 32
    if re.search(r"[xXzZ]", digits):
        raise NetlistError("unknown bits in constant %s" % text)
    value = int(digits, base)
    return ["1'b%d" % ((value >> index) & 1) for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token[1]

    def expect(self, value):
        token = self.next()
        if token != value:
            raise NetlistError("expected %r, found %r" % (value, token))

    def skip_statement(self):
        while self.next() != ";":
            pass

    def range(self):
        self.expect("[")
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            token = self.next()
            if token == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.next())
        if self.peek() == "#":
            raise NetlistError("parameters in module %s" % module.name)
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                token = self.next()
                if token != ",":
                    module.ports.append(token)
            self.next()
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError("assign of %d bits from %d in %s" % (len(left), len(right), module.name))
                module.assigns.extend(zip(left, right))
            elif token in ("supply0", "supply1", "specify", "parameter", "localparam"):
                raise NetlistError("unexpected %s in module %s" % (token, module.name))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.next()
            if kind != "wire":
                module.directions[name] = kind
            if width is not None:
                module.ranges[name] = width
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise NetlistError("bad declaration of %s in %s" % (name, module.name))

    def instance(self, module, master):
        name = self.next()
        if name == "#":
            raise NetlistError("parameters on an instance of %s in %s" % (master, module.name))
        connections = {}
        self.expect("(")
        while self.peek() != ")":
            token = self.next()
            if token == ",":
                continue
            if token != ".":
                raise NetlistError("positional connection on %s in %s" % (name, module.name))
            pin = self.next()
            self.expect("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.expect(")")
        self.next()
        self.expect(";")
        module.instances.append(Instance(master, name, connections))

    def expression(self, module):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError("bad concatenation in %s" % module.name)
        if re.match(r"\d", token):
            return constant_bits(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (token, index) for index in range(high, low + step, step)]
            self.expect("]")
            return ["%s[%d]" % (token, high)]
        return module.bits(token)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            found = Parser(open(path).read()).modules()
        except (NetlistError, IndexError, ValueError) as error:
            raise NetlistError("%s: %s" % (path, error or "unexpected end"))
        modules.update(found)
    return modules


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    """Drivers and loads of every net bit, module by module."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.unknown_masters = set()
        for module in modules.values():
            self.drivers[module.name] = self._drivers(module)

    def pin_bits(self, instance):
        """Pin bit names of an instance, in the order of its connections."""
        module = self.modules.get(instance.master)
        result = {}
        for pin, bits in instance.connections.items():
            if module is not None:
                names = module.bits(pin)
                if len(names) != len(bits):
                    raise NetlistError("%s.%s: %d bits connected to a port of %d"
                                       % (instance.name, pin, len(bits), len(names)))
            else:
                names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, len(bits) - 1 - index)
                                                     for index in range(len(bits))]
            result[pin] = list(zip(names, bits))
        return result

    def pin_direction(self, instance, pin):
        if instance.master in self.modules:
            return self.modules[instance.master].directions.get(pin)
        if instance.master in self.cells:
            return self.cells[instance.master].directions.get(pin)
        self.unknown_masters.add(instance.master)
        return None

    def _drivers(self, module):
        drivers = {}
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            for pin, pairs in self.pin_bits(instance).items():
                if self.pin_direction(instance, pin) != "output":
                    continue
                for pin_bit, net in pairs:
                    if net in CONSTANTS:
                        continue
                    if net in drivers:
                        raise NetlistError("%s: net %s has two drivers" % (module.name, net))
                    drivers[net] = ("pin", instance, pin, pin_bit)
        return drivers
