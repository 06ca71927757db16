# Netlists and cell functions for the functional ECO

import gzip
import random
import re

CONSTANTS = {"1'h0": 0, "1'b0": 0, "1'h1": 1, "1'b1": 1}


def read_liberty_functions(paths):
    """Pin directions and output functions of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = -1
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match and depth == 1:
                cell = {"pins": {}, "functions": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match and cell is not None and depth == cell_depth + 1:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None and depth == cell_depth + 1 and re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", stripped):
                cell["sequential"] = True
            if pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match:
                    cell["pins"][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    cell["functions"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over a dict of input words."""
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


class Netlist:
    """A flat structural netlist as Yosys writes it."""

    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        widths = {}
        for statement in self._statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                name = match.group(5).strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    widths[name] = (high, low)
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if keyword != "wire":
                    for bit in bits:
                        self.ports[bit] = keyword
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                left = self._bits(match.group(1), widths)
                right = self._bits(match.group(2), widths)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"cannot read statement: {statement[:120]}")
            master, name, body = match.group(1), match.group(2), match.group(3)
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                bits = self._bits(connection, widths)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.instances[self.plain(name)] = (master, pins)

    @staticmethod
    def _statements(text):
        statement = []
        for token in re.split(r"(;)", text):
            if token == ";":
                yield " ".join("".join(statement).split())
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def plain(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def _bits(self, text, widths):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for part in self._split_concat(text[1:-1]):
                bits.extend(self._bits(part, widths))
            return bits
        match = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", text)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return [f"1'h{(value >> index) & 1}" for index in reversed(range(width))]
        if text.startswith("\\"):
            return [self.plain(text)]
        match = re.match(r"([\w$]+)\s*\[(\d+)\]$", text)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        match = re.match(r"([\w$]+)\s*\[(\d+):(\d+)\]$", text)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
        if text in widths:
            high, low = widths[text]
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]
        return [text]

    @staticmethod
    def _split_concat(text):
        parts, depth, current = [], 0, []
        for character in text:
            if character == "," and depth == 0:
                parts.append("".join(current))
                current = []
                continue
            depth += character in "{"
            depth -= character in "}"
            current.append(character)
        parts.append("".join(current))
        return [part.strip() for part in parts if part.strip()]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


class Model:
    """Drivers, loads and random-vector signatures of a netlist."""

    def __init__(self, netlist, cells, width, seed, macro_direction):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = netlist.resolve(net)
                base = pin.split("[")[0]
                direction = cell["pins"].get(base) if cell else None
                if cell is None:
                    direction = macro_direction(master, base)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = ("<port>", port)
            else:
                self.loads.setdefault(netlist.resolve(port), []).append(("<port>", port))
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def is_combinational(self, instance):
        master = self.netlist.instances[instance][0]
        cell = self.cells.get(master)
        return cell is not None and not cell["sequential"] and bool(cell["functions"])

    def leaf_key(self, net):
        """The name that a leaf net has in every netlist: a port, or a register or macro pin."""
        driver = self.drivers.get(net)
        if driver is None:
            return f"<undriven>{net}"
        return f"{driver[0]}/{driver[1]}" if driver[0] != "<port>" else driver[1]

    def leaf_word(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        # Mix plain and biased words, so that rare decodes are reached too
        word = 0
        quarter = self.width // 4
        for part, bias in enumerate((0.5, 0.5, 0.15, 0.85)):
            bits = 0
            for index in range(quarter):
                if generator.random() < bias:
                    bits |= 1 << index
            word |= bits << (part * quarter)
        return word

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] else 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "<port>" or not self.is_combinational(driver[0]):
                self.values[current] = self.leaf_word(self.leaf_key(current))
                stack.pop()
                continue
            master, pins = self.netlist.instances[driver[0]]
            inputs = {}
            missing = []
            for pin, pin_net in pins.items():
                if pin == driver[1]:
                    continue
                pin_net = self.netlist.resolve(pin_net)
                if pin_net in CONSTANTS:
                    inputs[pin] = self.mask if CONSTANTS[pin_net] else 0
                elif pin_net in self.values:
                    inputs[pin] = self.values[pin_net]
                else:
                    missing.append(pin_net)
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[master]["functions"][driver[1]].strip()
            if function in ("0", "1"):
                self.values[current] = self.mask if function == "1" else 0
            else:
                if function not in self.compiled:
                    self.compiled[function] = compile_function(function)
                self.values[current] = eval(self.compiled[function], {}, {"v": inputs}) & self.mask
            stack.pop()
        return self.values[net]
