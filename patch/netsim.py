"""Flat gate-level netlists of the kit's cells, simulated on random words from free register states."""

import random
import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp|tielo|tiehi)")


# LIBERTY
# Output functions of the combinational cells; flops, latches and clock gates are marked by kind.
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            body = text[start:_group_end(text, start)]
            kind = "comb"
            if re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            elif "clock_gating_integrated_cell" in body:
                kind = "gate"
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                attrs = body[pin.end():_group_end(body, pin.end())]
                top = re.sub(r"\{[^{}]*\}", "", attrs)
                while "{" in top:
                    top = re.sub(r"\{[^{}]*\}", "", top)
                if re.search(r"direction\s*:\s*\"?output", top):
                    function = re.search(r'function\s*:\s*"([^"]*)"', top)
                    if function:
                        functions[pin.group(1)] = function.group(1)
            cells[name] = (kind, functions)
    return cells


def _group_end(text, start):
    depth = 1
    position = start
    brace = re.compile(r"[{}]")
    while depth:
        found = brace.search(text, position)
        depth += 1 if found.group() == "{" else -1
        position = found.end()
    return position - 1


def compile_function(expression, unused=None):
    """A Liberty expression as a Python function of a list of words, with negation masked by M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!()*+^&|']|\d", expression)
    names = []
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        code = parse_and()
        while peek() in ("+", "|"):
            take()
            code = "(%s|%s)" % (code, parse_and())
        return code

    def parse_and():
        code = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            code = "(%s&%s)" % (code, parse_xor())
        return code

    def parse_xor():
        code = parse_unary()
        while peek() == "^":
            take()
            code = "(%s^%s)" % (code, parse_unary())
        return code

    def parse_unary():
        if peek() == "!":
            take()
            return "(M^%s)" % parse_unary()
        code = parse_primary()
        while peek() == "'":
            take()
            code = "(M^%s)" % code
        return code

    def parse_primary():
        token = take()
        if token == "(":
            code = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function: " + expression)
            return code
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            return "v[%d]" % names.index(token)
        raise ValueError("unparsed function: " + expression)

    code = parse_or()
    if position[0] != len(tokens):
        raise ValueError("unparsed function: " + expression)
    return names, eval("lambda v, M: " + code)


# NETLIST
def read_netlist(path):
    """Instances as name -> (cell, {pin: [bits]}), ports, and assigns, of the one module in the file."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    statements = _statements(module)
    ports = {"input": [], "output": []}
    instances = {}
    assigns = []
    for statement in statements[1:]:
        head = statement.split(None, 1)
        if not head:
            continue
        word = head[0]
        if word in ("input", "output", "inout"):
            _, bits = _declaration(statement)
            ports["input" if word == "input" else "output"].extend(bits)
        elif word in ("wire", "reg", "supply0", "supply1"):
            continue
        elif word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            lhs = _expression(left)
            rhs = _expression(right)
            assigns.extend(zip(lhs, rhs))
        else:
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError("unparsed statement: " + statement[:120])
            cell, name, body = match.groups()
            pins = {}
            for pin, expression in _connections(body):
                pins[pin] = _expression(expression)
            instances[name.strip()] = (cell, pins)
    return instances, ports, assigns


def _statements(module):
    result = []
    current = []
    index = 0
    length = len(module)
    while index < length:
        char = module[index]
        if char == "\\":
            end = index
            while end < length and not module[end].isspace():
                end += 1
            current.append(module[index:end] + " ")
            index = end
            continue
        if char == ";":
            result.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return result


def _declaration(statement):
    match = re.match(r"\s*\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
    names = [n.strip() for n in match.group(4).split(",") if n.strip()]
    bits = []
    for name in names:
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, i) for i in range(high, low + step, step))
        else:
            bits.append(name)
    return names, bits


def _connections(body):
    index = 0
    result = []
    while True:
        dot = body.find(".", index)
        if dot < 0:
            return result
        open_paren = body.index("(", dot)
        pin = body[dot + 1:open_paren].strip()
        depth = 0
        end = open_paren
        while True:
            char = body[end]
            if char == "\\":
                while not body[end].isspace():
                    end += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        result.append((pin, body[open_paren + 1:end]))
        index = end + 1


def _expression(expression):
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        parts = []
        current = ""
        for token in re.findall(r"\\\S+\s|[^,\\]+|,", inner + ","):
            if token == ",":
                parts.append(current.strip())
                current = ""
            else:
                current += token
        bits = []
        for part in parts:
            if part:
                bits.extend(_expression(part))
        return bits
    constant = re.match(r"(\d+)'[bB]([01]+)$", expression)
    if constant:
        return ["1'b" + c for c in constant.group(2)]
    return [expression.strip()]


# SIMULATION
class Netlist:
    """A netlist reduced to its combinational gates between free values and end points."""

    def __init__(self, path, cells, width=4096, seed=1):
        self.instances, self.ports, assigns = read_netlist(path)
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        self.gates = {}
        self.free = {}
        self.ends = {}
        self._build()
        self.seed = seed

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def _build(self):
        for name, (cell, pins) in self.instances.items():
            kind, functions = self.cells.get(cell, ("macro" if cell.startswith("RM_") else "unknown", {}))
            if PHYSICAL.match(cell) and not cell.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
                continue
            if cell.startswith("sg13g2_tielo"):
                for pin, bits in pins.items():
                    self.free[self.net(bits[0])] = ("const", 0)
                continue
            if cell.startswith("sg13g2_tiehi"):
                for pin, bits in pins.items():
                    self.free[self.net(bits[0])] = ("const", 1)
                continue
            if kind == "unknown":
                raise ValueError("no function for cell %s (%s)" % (cell, name))
            if kind == "comb":
                for pin, function in functions.items():
                    inputs, compiled = compile_function(function, None)
                    nets = [self.net(pins[i][0]) for i in inputs]
                    output = self.net(pins[pin][0]) if pin in pins else None
                    if output is None:
                        continue
                    self.gates[output] = (name, cell, nets, compiled, inputs)
                    for i, n in zip(inputs, nets):
                        self.loads.setdefault(n, []).append((name, i))
                continue
            # Flops, latches, clock gates and macros: outputs are free, inputs are end points.
            for pin, bits in pins.items():
                if kind == "macro":
                    output = "DOUT" in pin
                else:
                    output = pin in OUTPUT_PINS
                for index, bit in enumerate(bits):
                    bit = self.net(bit) if bit else bit
                    key = "%s/%s" % (name, pin) if len(bits) == 1 else "%s/%s[%d]" % (name, pin, len(bits) - 1 - index)
                    if output:
                        if bit:
                            self.free[bit] = ("state", key)
                    elif bit:
                        if kind in ("flop", "latch") and pin in ("D",):
                            self.ends[key] = bit
                        elif kind == "gate" and pin == "GATE":
                            self.ends[key] = bit
                        elif kind == "macro":
                            self.ends[key] = bit
                        self.loads.setdefault(bit, []).append((name, pin))
        for bit in self.ports["input"]:
            self.free.setdefault(self.net(bit), ("port", bit))
        for bit in self.ports["output"]:
            self.ends["port/" + bit] = self.net(bit)

    def order(self):
        """Gate outputs in an order where each gate follows its inputs."""
        order = []
        state = {}
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, 0)]
            while stack:
                net, index = stack.pop()
                gate = self.gates.get(net)
                if gate is None:
                    continue
                if index == 0:
                    if state.get(net) == 2:
                        continue
                    if state.get(net) == 1:
                        raise ValueError("combinational loop through " + net)
                    state[net] = 1
                inputs = gate[2]
                while index < len(inputs) and (inputs[index] not in self.gates or state.get(inputs[index]) == 2):
                    index += 1
                if index < len(inputs):
                    stack.append((net, index + 1))
                    if state.get(inputs[index]) == 1:
                        raise ValueError("combinational loop through " + inputs[index])
                    stack.append((inputs[index], 0))
                else:
                    state[net] = 2
                    order.append(net)
        return order

    def simulate(self, free_values, constants):
        values = {}
        for net, (kind, key) in self.free.items():
            if kind == "const":
                values[net] = self.mask if key else 0
            elif key in constants:
                values[net] = self.mask if constants[key] else 0
            else:
                values[net] = free_values(key)
        values["1'b0"] = 0
        values["1'b1"] = self.mask
        for net in self.order():
            name, cell, inputs, function, _ = self.gates[net]
            values[net] = function([values.get(i, 0) for i in inputs], self.mask) & self.mask
        return values


def random_source(width, seed):
    cache = {}

    def value(key):
        if key not in cache:
            cache[key] = random.Random("%s/%s" % (seed, key)).getrandbits(width)
        return cache[key]

    return value
