# ==========================================================================
# netlist.py -- gate netlists, cell functions and fan-in cones
# ==========================================================================

import re

# --------------------------------------------------------------------------
# Cell library
# --------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.macro = False

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]


def read_liberty(path, cells):
    """Pin directions, output functions and state groups of each cell."""
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        cell = Cell(match.group(1))
        cell.sequential = re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            head = body[pin.end():pin.end() + 400]
            way = re.search(r"direction\s*:\s*\"?(\w+)", head)
            cell.directions[pin.group(1)] = way.group(1) if way else "internal"
            function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", head[:200], re.M)
            if function:
                cell.functions[pin.group(1)] = function.group(1)
        cells[cell.name] = cell
    return cells


def read_lef_macros(path, cells):
    """Pin directions of the blocks in a LEF, bus bits one by one."""
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            if name not in cells:
                cells[name] = Cell(name)
                cells[name].macro = True
        elif words[0] == "PIN" and name:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and cells[name].macro:
            cells[name].directions[pin] = words[1].lower()
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return cells


# --------------------------------------------------------------------------
# Verilog netlist
# --------------------------------------------------------------------------

# Names keep the database's spelling: an escaped identifier has its
# brackets escaped, a bit of a declared bus has plain ones.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escape(escaped))
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path, cells, top=None):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = {}
        self._parse(path, top)
        self._connect()

    # Parsing ----------------------------------------------------------------

    def _parse(self, path, top):
        stream = list(tokens(open(path).read()))
        self._stream = stream
        self._index = 0
        while self._index < len(stream):
            kind, value = self._next()
            if kind == "name" and value == "module":
                name = self._next()[1]
                if top is None or name == top:
                    self.name = name
                    self._module()
                    return
        raise ValueError(f"{path}: no module {top}")

    def _next(self):
        item = self._stream[self._index]
        self._index += 1
        return item

    def _peek(self):
        return self._stream[self._index]

    def _expect(self, symbol):
        item = self._next()
        if item != ("symbol", symbol):
            raise ValueError(f"{self.path}: expected '{symbol}', found '{item[1]}'")

    def _range(self):
        if self._peek() != ("symbol", "["):
            return None
        self._next()
        high = int(self._next()[1])
        self._expect(":")
        low = int(self._next()[1])
        self._expect("]")
        return (high, low)

    def _module(self):
        while self._next() != ("symbol", ";"):
            pass
        while True:
            kind, value = self._next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                bits = self._range()
                while True:
                    name = self._next()[1]
                    if bits:
                        self.buses[name] = bits
                    if value != "wire":
                        self.ports[name] = value
                    if self._next() == ("symbol", ";"):
                        break
            elif value == "assign":
                left = self._expression()
                self._expect("=")
                right = self._expression()
                self._expect(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind == "name":
                self._instance(value)
            else:
                raise ValueError(f"{self.path}: unexpected '{value}'")

    def _expression(self):
        """Bits of an expression, most significant first."""
        kind, value = self._next()
        if value == "{":
            bits = []
            while True:
                bits += self._expression()
                if self._next() == ("symbol", "}"):
                    return bits
        if kind == "const":
            width, digits = value.split("'")
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0]])
            return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if self._peek() == ("symbol", "["):
            self._next()
            index = self._next()[1]
            if self._peek() == ("symbol", ":"):
                self._next()
                low = int(self._next()[1])
                self._expect("]")
                return [f"{value}[{bit}]" for bit in range(int(index), low - 1, -1)]
            self._expect("]")
            return [f"{value}[{index}]"]
        if value in self.buses:
            high, low = self.buses[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def _instance(self, master):
        name = self._next()[1]
        self._expect("(")
        pins = {}
        while self._peek() != ("symbol", ")"):
            self._expect(".")
            pin = self._next()[1]
            self._expect("(")
            bits = [] if self._peek() == ("symbol", ")") else self._expression()
            self._expect(")")
            cell = self.cells.get(master)
            if len(bits) == 1 and cell and pin in cell.directions:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if self._peek() == ("symbol", ","):
                self._next()
        self._expect(")")
        self._expect(";")
        self.instances[name] = (master, pins)

    def rename(self, names):
        """Instances under new names; returns the old names that were found."""
        found = {name for name in names if name in self.instances}
        for name in found:
            if names[name] in self.instances:
                raise ValueError(f"{self.path}: {names[name]} is already an instance")
            self.instances[names[name]] = self.instances.pop(name)
        if found:
            self._connect()
        return found

    # Connectivity -----------------------------------------------------------

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def port_bits(self, way):
        bits = []
        for name, direction in self.ports.items():
            if direction != way:
                continue
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits

    def _connect(self):
        """Drivers and loads of every net, with aliases resolved."""
        self.driver = {}
        self.loads = {}
        for bit in self.port_bits("input"):
            self.driver[self.resolve(bit)] = ("port", bit, None)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                raise ValueError(f"{self.path}: no view of cell {master} ({name})")
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                way = cell.directions.get(pin)
                if way is None:
                    raise ValueError(f"{self.path}: {master} has no pin {pin} ({name})")
                if way == "output":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                elif way == "input":
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        """register, macro, tie or logic, for an instance."""
        cell = self.cells[self.instances[name][0]]
        if cell.macro:
            return "macro"
        if cell.sequential:
            return "register"
        if not cell.inputs():
            return "tie" if cell.outputs() else "other"
        return "logic"

    def leaf(self, net):
        """What drives a net at the edge of a cone, or None inside it."""
        if net.startswith("const"):
            return ("const", net[-1], None)
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net, None)
        if source[0] == "port":
            return source
        kind = self.kind(source[1])
        if kind in ("register", "macro"):
            return (kind, source[1], source[2])
        return None

    def cone(self, nets):
        """Logic and tie cells behind the nets, up to registers, ports and macros."""
        cells = {}
        leaves = {}
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in leaves:
                continue
            edge = self.leaf(net)
            if edge:
                leaves[net] = edge
                continue
            name = self.driver[net][1]
            if name in cells:
                continue
            cells[name] = self.instances[name]
            master, pins = cells[name]
            for pin in self.cells[master].inputs():
                if pin in pins:
                    stack.append(pins[pin])
        return cells, leaves

    # Compare points -----------------------------------------------------------

    def points(self):
        """Every register and macro input and every output port, with its net."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(name) not in ("register", "macro"):
                continue
            for pin, net in pins.items():
                if self.cells[master].directions.get(pin) == "input":
                    points[("pin", name, pin)] = net
        for bit in self.port_bits("output"):
            points[("port", bit, None)] = self.resolve(bit)
        return points


# --------------------------------------------------------------------------
# Cell functions
# --------------------------------------------------------------------------

def evaluate(function, values, mask=1):
    """Value of a Liberty function string, bit by bit over pin values of mask's width."""
    items = re.findall(r"[A-Za-z_]\w*|[01]|\S", function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return primary() ^ mask
        if item == "(":
            value = either()
            take()
            return value
        value = (mask if item == "1" else 0) if item in ("0", "1") else values[item]
        while peek() == "'":
            take()
            value ^= mask
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return either()

