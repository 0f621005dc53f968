"""Liberty and gate-netlist readers, and zero-delay cell models written from Liberty functions."""
import gzip
import pathlib
import re

# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<comment>/\*.*?\*/)'
    r'|(?P<open>(?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attr>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;)'
    r'|(?P<complex>\w+\s*\([^()]*\)\s*;)',
    re.S)

KEPT_ATTRIBUTES = {
    "area", "direction", "function", "clocked_on", "next_state", "clear", "preset",
    "clear_preset_var1", "clear_preset_var2", "enable", "data_in",
    "clock_gating_integrated_cell", "clock_gate_enable_pin", "clock_gate_test_pin",
    "clock_gate_clock_pin", "clock_gate_out_pin", "state_function", "internal_node",
}


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}
        self.buses = {}
        self.storage = []
        self.clock_gating = None

    def inputs(self):
        return [pin for pin, attrs in self.pins.items() if attrs.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, attrs in self.pins.items() if attrs.get("direction") == "output"]


def read_text(path):
    path = pathlib.Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def read_liberty(paths, wanted=None):
    """Cells by name from the Liberty files; with wanted, only those cells are kept."""
    cells = {}
    for path in paths:
        text = read_text(path)
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                group = match.group("group")
                argument = match.group("args").strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = Cell(argument) if wanted is None or argument in wanted else None
                elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                    cell.pins.setdefault(argument, {"bus": group == "bus"})
                elif cell is not None and group in ("ff", "latch") and len(stack) == 3:
                    names = [name.strip() for name in argument.split(",")]
                    cell.storage.append({"kind": group, "names": names})
            elif match.group("close"):
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                group, argument = stack.pop()
                if group == "cell" and len(stack) == 1:
                    if cell is not None:
                        cells[cell.name] = cell
                    cell = None
            elif match.group("attr") and cell is not None:
                key = match.group("key")
                if key not in KEPT_ATTRIBUTES:
                    continue
                value = match.group("value").strip().strip('"')
                depth = len(stack)
                group, argument = stack[-1]
                if depth == 2 and key == "area":
                    cell.area = float(value)
                elif depth == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gating = value
                elif depth == 3 and group in ("pin", "bus"):
                    cell.pins[argument][key] = value
                elif depth == 3 and group in ("ff", "latch"):
                    cell.storage[-1][key] = value
        if stack:
            raise ValueError(f"{path}: {len(stack)} groups left open")
    return cells


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def parse_function(text):
    """Liberty function into a tree of tuples: ("var", n), ("const", v), ("not", a), (op, a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot read function '{text}'")
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", int(match.group("const"))))
        else:
            tokens.append(("op", match.group("op")))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token[0] in ("name", "const") or token == ("op", "(") or token == ("op", "!")

    def primary():
        token = take()
        if token == ("op", "!"):
            node = ("not", primary())
        elif token == ("op", "("):
            node = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in '{text}'")
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise ValueError(f"unexpected {token[1]} in '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, primary())
            elif starts_operand(token):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = both()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if peek()[0] != "end":
        raise ValueError(f"trailing text in '{text}'")
    return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {symbol} {to_verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def single_input_sense(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell; None otherwise."""
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.storage or cell.clock_gating or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.pins[outputs[0]].get("function")
    if not function:
        return None
    tree = parse_function(function)
    table = [evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))


def scan_path(cell, scan_in="SI", scan_enable="SE"):
    """For a scan flop: {output pin: True when it inverts SI} with scan enable high, else None."""
    if scan_in not in cell.pins or scan_enable not in cell.pins or len(cell.storage) != 1:
        return None
    storage = cell.storage[0]
    if storage["kind"] != "ff" or "next_state" not in storage:
        return None
    next_state = parse_function(storage["next_state"])
    others = sorted(variables(next_state) - {scan_in, scan_enable})
    state, state_inverse = storage["names"][0], storage["names"][1]
    senses = {}
    for output in cell.outputs():
        function = cell.pins[output].get("function")
        if not function:
            continue
        tree = parse_function(function)
        seen = set()
        for bits in range(1 << len(others)):
            values = {name: (bits >> position) & 1 for position, name in enumerate(others)}
            values[scan_enable] = 1
            row = []
            for data in (0, 1):
                values[scan_in] = data
                stored = evaluate(next_state, values)
                row.append(evaluate(tree, {state: stored, state_inverse: 1 - stored}))
            seen.add(tuple(row))
        if seen == {(0, 1)}:
            senses[output] = False
        elif seen == {(1, 0)}:
            senses[output] = True
    return senses or None


# Cell models

def port_declarations(cell):
    lines = []
    for pin, attrs in cell.pins.items():
        direction = attrs.get("direction")
        if direction in ("input", "output", "inout"):
            lines.append(f"  {direction} {pin};")
    return lines


def write_cell_model(cell):
    """Zero-delay model. Flops update through nonblocking assignments, so a clock tree of
    buffers and gates never lets a flop see its neighbour's new value at the same edge."""
    pins = [pin for pin, attrs in cell.pins.items() if attrs.get("direction") in ("input", "output", "inout")]
    if any(cell.pins[pin].get("bus") for pin in pins):
        raise ValueError(f"{cell.name}: bus pins need a model of their own")
    lines = [f"module {cell.name} ({', '.join(pins)});"] + port_declarations(cell)

    if cell.clock_gating:
        if not cell.clock_gating.startswith("latch_posedge"):
            raise ValueError(f"{cell.name}: clock gate style {cell.clock_gating} is not modelled")
        clock = next(pin for pin in pins if cell.pins[pin].get("clock_gate_clock_pin") == "true")
        enables = [pin for pin in pins if cell.pins[pin].get("clock_gate_enable_pin") == "true"
                   or cell.pins[pin].get("clock_gate_test_pin") == "true"]
        output = next(pin for pin in pins if cell.pins[pin].get("clock_gate_out_pin") == "true")
        lines += [
            "  reg open;",
            f"  always @* if (!{clock}) open = {' | '.join(enables)};",
            f"  assign {output} = {clock} & open;",
        ]
    else:
        for storage in cell.storage:
            state, state_inverse = storage["names"][0], storage["names"][1]
            lines += [f"  reg {state};", f"  wire {state_inverse} = ~{state};"]
            if storage["kind"] == "ff":
                clock = parse_function(storage["clocked_on"])
                edge = "negedge" if clock[0] == "not" else "posedge"
                clock_pin = to_verilog(clock[1] if clock[0] == "not" else clock)
                next_state = to_verilog(parse_function(storage["next_state"]))
                events = [f"{edge} {clock_pin}"]
                branches = []
                for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                    if key in storage:
                        signal = f"{key}_active"
                        lines.append(f"  wire {signal} = {to_verilog(parse_function(storage[key]))};")
                        events.append(f"posedge {signal}")
                        branches.append((signal, value))
                body = ""
                for signal, value in branches:
                    body += f"if ({signal}) {state} <= {value}; else "
                body += f"{state} <= {next_state};"
                lines.append(f"  always @({' or '.join(events)}) {body}")
            else:
                enable = to_verilog(parse_function(storage["enable"]))
                data = to_verilog(parse_function(storage["data_in"]))
                lines.append(f"  always @* if ({enable}) {state} = {data};")
        for pin in cell.outputs():
            function = cell.pins[pin].get("function") or cell.pins[pin].get("state_function")
            if function:
                lines.append(f"  assign {pin} = {to_verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_empty_model(name):
    return f"module {name} ();\nendmodule\n"


# Gate netlists

NETLIST_TOKEN = re.compile(
    r"\s*(?:(?P<escaped>\\\S+)|(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<punct>[()\[\]{}.,;:=#]))")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.aliases = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    match_at = NETLIST_TOKEN.match
    while position < length:
        match = match_at(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read the netlist near '{text[position:position + 60]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def read_netlist(path, top=None):
    """Flat structural Verilog: ports, instances with per-bit pin connections, and assigns."""
    tokens = tokenize(strip_comments(pathlib.Path(path).read_text()))
    netlist = Netlist()
    index = 0
    count = len(tokens)

    def expect(value):
        nonlocal index
        if tokens[index][1] != value:
            raise ValueError(f"expected '{value}' but read '{tokens[index][1]}' in {path}")
        index += 1

    def read_range():
        nonlocal index
        expect("[")
        high = int(tokens[index][1])
        index += 1
        expect(":")
        low = int(tokens[index][1])
        index += 1
        expect("]")
        return high, low

    def expand(name):
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read_expression():
        """Bits of a connection, most significant first; constants as '1'b0' and '1'b1'."""
        nonlocal index
        kind, value = tokens[index]
        if value == "{":
            index += 1
            bits = []
            while tokens[index][1] != "}":
                bits += read_expression()
                if tokens[index][1] == ",":
                    index += 1
            index += 1
            return bits
        if kind == "number":
            index += 1
            if "'" not in value:
                return [f"1'b{bit}" for bit in format(int(value), "032b")]
            size, body = value.split("'")
            base = body[0].lower()
            digits = body[1:].replace("_", "")
            if any(character in "xXzZ" for character in digits):
                return ["1'bx"] * int(size)
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{bit}" for bit in format(number, f"0{int(size)}b")[-int(size):]]
        index += 1
        if tokens[index][1] == "[":
            index += 1
            high = int(tokens[index][1])
            index += 1
            if tokens[index][1] == ":":
                index += 1
                low = int(tokens[index][1])
                index += 2
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            index += 1
            return [f"{value}[{high}]"]
        return expand(value)

    while index < count:
        kind, value = tokens[index]
        if value == "module":
            name = tokens[index + 1][1]
            index += 2
            if top is not None and name != top:
                while tokens[index][1] != "endmodule":
                    index += 1
                index += 1
                continue
            netlist.module = name
            if tokens[index][1] == "(":
                index += 1
                while tokens[index][1] != ")":
                    if tokens[index][0] == "name":
                        netlist.port_order.append(tokens[index][1])
                    index += 1
                index += 1
            expect(";")
        elif value == "endmodule":
            index += 1
            if netlist.module is not None:
                break
        elif value in ("input", "output", "inout", "wire"):
            index += 1
            width = None
            if tokens[index][1] == "[":
                width = read_range()
            while True:
                name = tokens[index][1]
                index += 1
                if width is not None:
                    netlist.widths[name] = width
                if value != "wire":
                    netlist.ports[name] = value
                if tokens[index][1] == ",":
                    index += 1
                    continue
                break
            expect(";")
        elif value == "assign":
            index += 1
            left = read_expression()
            expect("=")
            right = read_expression()
            expect(";")
            if len(left) != len(right):
                raise ValueError(f"assign of {len(right)} bits to {len(left)} in {path}")
            netlist.aliases += list(zip(left, right))
        elif kind == "name":
            cell = value
            index += 1
            if tokens[index][1] == "#":
                raise ValueError(f"parameterised instance of {cell} in {path}")
            instance = Instance(tokens[index][1], cell)
            index += 1
            expect("(")
            while tokens[index][1] != ")":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                expect(".")
                pin = tokens[index][1]
                index += 1
                expect("(")
                bits = [] if tokens[index][1] == ")" else read_expression()
                expect(")")
                instance.pins[pin] = bits
            index += 1
            expect(";")
            netlist.instances.append(instance)
        else:
            raise ValueError(f"unexpected '{value}' in {path}")
    if netlist.module is None:
        raise ValueError(f"no module {top or ''} in {path}")
    return netlist


def port_bits(netlist, name):
    if name in netlist.widths:
        high, low = netlist.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]
