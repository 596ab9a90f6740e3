#!/usr/bin/env python3
# Reset crossings of a gate-level netlist

import argparse
import collections
import re
import sys
import time
import traceback

# exit codes
PASS = 0
FINDINGS = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def progress(message):
    print(message, flush=True)


# Liberty reading

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: unreadable Liberty text {text[position:position + 20]!r}")
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    return tokens


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", "").replace("\\\r\n", "")
    return token


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read Liberty {path}: {error}")
    tokens = liberty_tokens(text, path)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def expect(position, value):
        if position >= count or tokens[position] != value:
            found = tokens[position] if position < count else "end of file"
            raise CannotRun(f"{path}: expected {value!r}, found {found!r}")

    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CannotRun(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        if index + 1 >= count:
            raise CannotRun(f"{path}: statement {name!r} cut off")
        following = tokens[index + 1]
        if following == ":":
            # simple attribute, its value up to the semicolon or the next statement
            index += 2
            parts = []
            while index < count and tokens[index] not in (";", "}"):
                if parts and index + 1 < count and tokens[index + 1] in (":", "(", "{"):
                    break
                parts.append(unquote(tokens[index]))
                index += 1
            if index < count and tokens[index] == ";":
                index += 1
            stack[-1].attributes[name] = " ".join(parts)
        elif following == "(":
            index += 2
            args = []
            current = []
            while index < count and tokens[index] != ")":
                if tokens[index] == ",":
                    args.append("".join(current))
                    current = []
                else:
                    current.append(unquote(tokens[index]))
                index += 1
            expect(index, ")")
            if current or args:
                args.append("".join(current))
            index += 1
            if index < count and tokens[index] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                # complex attribute
                stack[-1].attributes.setdefault(name + "()", []).append(args)
                if index < count and tokens[index] == ";":
                    index += 1
        else:
            raise CannotRun(f"{path}: unexpected {following!r} after {name!r}")
    if len(stack) != 1:
        raise CannotRun(f"{path}: file ends inside group {stack[-1].kind}")
    return root


# Boolean functions of Liberty

class Expression:
    def __init__(self, operator, operands=(), name=None):
        self.operator = operator
        self.operands = list(operands)
        self.name = name

    def variables(self):
        if self.operator == "var":
            return {self.name}
        found = set()
        for operand in self.operands:
            found |= operand.variables()
        return found

    def evaluate(self, values):
        operator = self.operator
        if operator == "var":
            return values[self.name]
        if operator == "const":
            return self.name
        if operator == "not":
            return 1 - self.operands[0].evaluate(values)
        results = [operand.evaluate(values) for operand in self.operands]
        if operator == "and":
            return int(all(results))
        if operator == "or":
            return int(any(results))
        value = 0
        for result in results:
            value ^= result
        return value


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|([!'()&*|+^]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CannotRun(f"unreadable Liberty function {text!r}")
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    tokens.append(("end", None))
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def starts_operand(token):
        return token[0] in ("var", "const") or token == ("op", "(") or token == ("op", "!")

    def operand():
        token = take()
        if token == ("op", "!"):
            result = Expression("not", [operand()])
        elif token == ("op", "("):
            result = disjunction()
            if take() != ("op", ")"):
                raise CannotRun(f"unbalanced parentheses in {text!r}")
        elif token[0] == "var":
            result = Expression("var", name=token[1])
        elif token[0] == "const":
            result = Expression("const", name=token[1])
        else:
            raise CannotRun(f"unexpected {token[1]!r} in {text!r}")
        while peek() == ("op", "'"):
            take()
            result = Expression("not", [result])
        return result

    # Liberty gives no common precedence for XOR beside AND and OR, so a
    # function that mixes them without parentheses is refused.
    def conjunction():
        terms = [operand()]
        operators = set()
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                take()
                operators.add("and")
                terms.append(operand())
            elif token == ("op", "^"):
                take()
                operators.add("xor")
                terms.append(operand())
            elif starts_operand(token):
                operators.add("and")
                terms.append(operand())
            else:
                break
        if len(operators) > 1:
            raise CannotRun(f"function {text!r} mixes XOR and AND without parentheses")
        if not operators:
            return terms[0]
        return Expression(operators.pop(), terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in (("op", "|"), ("op", "+")):
            take()
            terms.append(conjunction())
        if len(terms) == 1:
            return terms[0]
        for term in terms:
            if term.operator == "xor":
                raise CannotRun(f"function {text!r} mixes XOR and OR without parentheses")
        return Expression("or", terms)

    result = disjunction()
    if peek()[0] != "end":
        raise CannotRun(f"unreadable Liberty function {text!r}")
    return result


# Value of an expression under fixed inputs (None when it still varies) and the
# free inputs that can change it
def analyse(expression, constants):
    free = sorted(name for name in expression.variables() if constants.get(name) is None)
    values = {name: value for name, value in constants.items() if value is not None}
    outcomes = []
    for assignment in range(1 << len(free)):
        for bit, name in enumerate(free):
            values[name] = (assignment >> bit) & 1
        outcomes.append(expression.evaluate(values))
    constant = outcomes[0] if len(set(outcomes)) == 1 else None
    sensitive = set()
    for bit, name in enumerate(free):
        mask = 1 << bit
        for assignment in range(1 << len(free)):
            if not assignment & mask and outcomes[assignment] != outcomes[assignment | mask]:
                sensitive.add(name)
                break
    return constant, sensitive


# Cell models

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "combinational"
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.functions = {}
        self.three_state = set()
        self.state_outputs = []
        self.clock = None
        self.data = None
        self.clear = None
        self.preset = None
        self.gate_clock = None
        self.gate_out = None
        self.gate_enables = []
        self.macro_clocks = set()
        self.related_clock = {}
        self.problem = None


def bus_bits(group, types):
    type_name = group.attributes.get("bus_type")
    if type_name not in types:
        raise CannotRun(f"bus {group.args} has unknown bus_type {type_name}")
    start, stop = types[type_name]
    step = -1 if start >= stop else 1
    return list(range(start, stop + step, step))


def timing_clocks(group):
    clocks = set()
    for timing in group.children("timing"):
        kind = timing.attributes.get("timing_type", "")
        related = timing.attributes.get("related_pin")
        if related and re.match(r"(setup|hold|recovery|removal)_|(rising|falling)_edge", kind):
            clocks.add(related)
    for child in group.groups:
        if child.kind in ("pin", "bus"):
            clocks |= timing_clocks(child)
    return clocks


def build_cell(group, types):
    cell = Cell(group.args[0])
    pins = {}
    for child in group.groups:
        if child.kind == "pin":
            for name in child.args:
                pins[name] = (child, None)
        elif child.kind == "bus":
            pins[child.args[0]] = (child, bus_bits(child, types))
    state_names = set()
    sequential = group.children("ff") + group.children("latch")
    if group.children("ff_bank") or group.children("latch_bank"):
        cell.problem = "register banks are not read"
    if len(sequential) > 1:
        cell.problem = "more than one state group"
    for state in sequential:
        state_names |= set(state.args)
    for name, (pin, bits) in pins.items():
        direction = pin.attributes.get("direction", "").strip('"')
        if direction == "internal":
            continue
        if bits is not None:
            cell.widths[name] = bits
        if direction == "input":
            cell.inputs.append(name)
        elif direction == "output":
            cell.outputs.append(name)
            function = pin.attributes.get("function")
            if function is not None:
                cell.functions[name] = parse_function(function)
            if "three_state" in pin.attributes:
                cell.three_state.add(name)
            if pin.attributes.get("clock_gate_out_pin") == "true":
                cell.gate_out = name
        else:
            cell.problem = f"pin {name} has direction {direction or 'none'}"
        if pin.attributes.get("clock_gate_clock_pin") == "true":
            cell.gate_clock = name
        if pin.attributes.get("clock_gate_enable_pin") == "true" or pin.attributes.get("clock_gate_test_pin") == "true":
            cell.gate_enables.append(name)
        if pin.attributes.get("clock") == "true":
            cell.macro_clocks.add(name)
        clocks = timing_clocks(pin) - {name}
        if direction == "input" and len(clocks) == 1:
            cell.related_clock[name] = clocks.pop()

    if group.attributes.get("clock_gating_integrated_cell"):
        cell.kind = "clock gate"
        if not cell.gate_clock or not cell.gate_out or not cell.gate_enables:
            cell.problem = "clock gate without clock, enable or output pin"
        return cell
    if group.children("statetable"):
        cell.kind = "unsupported"
        cell.problem = "state table outside a clock gate"
        return cell
    if sequential:
        state = sequential[0]
        cell.kind = "flop" if state.kind == "ff" else "latch"
        clock_text = state.attributes.get("clocked_on" if state.kind == "ff" else "enable")
        data_text = state.attributes.get("next_state" if state.kind == "ff" else "data_in")
        if not clock_text or not data_text:
            cell.problem = "state group without clock or data"
            return cell
        cell.clock = parse_function(clock_text)
        cell.data = parse_function(data_text)
        if state.attributes.get("clear"):
            cell.clear = parse_function(state.attributes["clear"])
        if state.attributes.get("preset"):
            cell.preset = parse_function(state.attributes["preset"])
        if len(cell.clock.variables()) != 1:
            cell.problem = "clock function of more than one pin"
        for output in cell.outputs:
            function = cell.functions.get(output)
            if function is None or not function.variables() <= state_names:
                cell.problem = f"output {output} is not a plain state output"
            cell.state_outputs.append(output)
        return cell
    missing = [output for output in cell.outputs if output not in cell.functions]
    if missing:
        if group.children("memory") or cell.macro_clocks:
            cell.kind = "macro"
        else:
            cell.kind = "unsupported"
            cell.problem = f"output {missing[0]} has no function"
        return cell
    if not cell.outputs:
        cell.kind = "physical"
    elif not cell.inputs and all(cell.functions[output].operator == "const" for output in cell.outputs):
        cell.kind = "tie"
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        libraries = root.children("library")
        if not libraries:
            raise CannotRun(f"{path}: no library group")
        for library in libraries:
            types = {}
            for type_group in library.children("type"):
                try:
                    types[type_group.args[0]] = (int(type_group.attributes["bit_from"]),
                                                 int(type_group.attributes["bit_to"]))
                except (KeyError, ValueError):
                    raise CannotRun(f"{path}: type {type_group.args} without bit_from or bit_to")
            for group in library.children("cell"):
                for type_group in group.children("type"):
                    types[type_group.args[0]] = (int(type_group.attributes["bit_from"]),
                                                 int(type_group.attributes["bit_to"]))
                cell = build_cell(group, types)
                cells[cell.name] = cell
        progress(f"read {path}: {len(cells)} cells so far")
    return cells


# Netlist reading

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.escaped = set()


def verilog_tokens(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: unreadable netlist text {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(0)
        if kind == "escaped":
            tokens.append(("name", value[1:], True))
        else:
            tokens.append((kind, value, False))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CannotRun(f"unknown or floating constant {text}")
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


def parse_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read netlist {path}: {error}")
    tokens = verilog_tokens(text, path)
    netlist = Netlist()
    index = 0
    count = len(tokens)

    def peek(offset=0):
        return tokens[index + offset] if index + offset < count else ("end", "", False)

    def take(expected=None):
        nonlocal index
        if index >= count:
            raise CannotRun(f"{path}: netlist ends early")
        token = tokens[index]
        if expected is not None and token[1] != expected:
            raise CannotRun(f"{path}: expected {expected!r}, found {token[1]!r} near token {index}")
        index += 1
        return token

    def take_range():
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return high, low

    def bits_of_name(name, escaped):
        if escaped:
            netlist.escaped.add(name)
            return [name]
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        token = peek()
        if token[1] == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token[0] == "number":
            take()
            return constant_bits(token[1])
        if token[0] != "name":
            raise CannotRun(f"{path}: unexpected {token[1]!r} in a connection")
        take()
        if peek()[1] == "[" and not token[2]:
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{token[1]}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{token[1]}[{high}]"]
        return bits_of_name(token[1], token[2])

    modules = 0
    while index < count:
        token = take()
        if token[1] == "module":
            modules += 1
            if modules > 1:
                raise CannotRun(f"{path}: more than one module; only a flat netlist is read")
            netlist.name = take()[1]
            if peek()[1] == "(":
                take("(")
                while peek()[1] != ")":
                    take()
                take(")")
            take(";")
            continue
        if token[1] == "endmodule":
            continue
        if token[1] in ("input", "output", "inout", "wire"):
            kind = token[1]
            if peek()[1] == "wire":
                take()
            width = take_range() if peek()[1] == "[" else None
            while True:
                name = take()[1]
                if width:
                    netlist.vectors[name] = width
                if kind != "wire":
                    netlist.ports[name] = kind
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if token[1] == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise CannotRun(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns += list(zip(left, right))
            continue
        if token[0] == "name":
            cell_type = token[1]
            if peek()[1] == "#":
                raise CannotRun(f"{path}: parameterized instance of {cell_type}")
            instance = take()[1]
            take("(")
            connections = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                connections[pin] = expression() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append((instance, cell_type, connections))
            continue
        raise CannotRun(f"{path}: unexpected {token[1]!r} near token {index}")
    if modules != 1:
        raise CannotRun(f"{path}: no module")
    for name in netlist.escaped:
        base = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if base and base.group(1) in netlist.vectors:
            raise CannotRun(f"{path}: escaped name {name} clashes with a bit of vector {base.group(1)}")
    return netlist


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.types = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.input_ports = {}
        self.output_ports = collections.defaultdict(list)
        self.alias = {}

        for left, right in netlist.assigns:
            self.union(left, right)

        # ports
        for name, direction in netlist.ports.items():
            if direction == "inout":
                raise CannotRun(f"inout port {name} is not read")
            bits = [name]
            if name in netlist.vectors:
                high, low = netlist.vectors[name]
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.set_driver(net, ("port", bit))
                    self.input_ports[bit] = net
                else:
                    self.output_ports[net].append(bit)

        # instances
        missing = collections.Counter()
        for instance, cell_type, connections in netlist.instances:
            cell = cells.get(cell_type)
            if cell is None:
                missing[cell_type] += 1
                continue
            if cell.problem:
                raise CannotRun(f"cell {cell_type} of {instance} cannot be judged: {cell.problem}")
            self.types[instance] = cell
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin in cell.widths:
                    indices = cell.widths[pin]
                    if len(indices) != len(bits):
                        raise CannotRun(f"{instance}.{pin}: {len(bits)} bits for a bus of {len(indices)}")
                    names = [f"{pin}[{bit}]" for bit in indices]
                else:
                    if len(bits) != 1:
                        raise CannotRun(f"{instance}.{pin}: {len(bits)} bits for a single pin")
                    names = [pin]
                for name, bit in zip(names, bits):
                    pins[name] = self.find(bit)
            self.pins[instance] = pins
            for name, net in pins.items():
                base = name.split("[")[0]
                if base in cell.outputs:
                    self.set_driver(net, (instance, name))
                elif base in cell.inputs:
                    self.loads[net].append((instance, name))
                else:
                    raise CannotRun(f"{instance}: pin {name} is not a pin of {cell_type}")
        if missing:
            listed = ", ".join(f"{name} ({number})" for name, number in missing.most_common())
            raise CannotRun(f"cells missing from the Liberty: {listed}")

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            following = self.alias[net]
            self.alias[net] = root
            net = following
        return root

    def union(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root == right_root:
            return
        # keep the literal or the driving side as the name
        if left_root.startswith("1'b"):
            left_root, right_root = right_root, left_root
        self.alias[left_root] = right_root

    def set_driver(self, net, driver):
        if net.startswith("1'b"):
            raise CannotRun(f"{driver[0]}.{driver[1]} drives a constant")
        if net in self.driver and self.driver[net] != driver:
            first = self.driver[net]
            raise CannotRun(f"net {net} has two drivers, {first[0]}.{first[1]} and {driver[0]}.{driver[1]}")
        self.driver[net] = driver


# Constants of the functional mode

class Evaluator:
    def __init__(self):
        self.cache = {}

    def function(self, expression, key, constants):
        names = sorted(expression.variables())
        fixed = tuple(constants.get(name) for name in names)
        cache_key = (key, fixed)
        if cache_key not in self.cache:
            self.cache[cache_key] = analyse(expression, dict(zip(names, fixed)))
        return self.cache[cache_key]


def pin_values(design, instance, constants):
    return {pin: constants.get(net) for pin, net in design.pins[instance].items()}


def propagate_constants(design, seeds):
    constants = dict(seeds)
    evaluator = Evaluator()
    work = collections.deque(constants)
    for instance, cell in design.types.items():
        if cell.kind == "tie":
            for output in cell.outputs:
                net = design.pins[instance].get(output)
                if net is not None:
                    constants[net] = cell.functions[output].name
                    work.append(net)
    for net in list(design.loads):
        if net.startswith("1'b"):
            constants[net] = int(net[-1])
            work.append(net)
    while work:
        net = work.popleft()
        for instance, _ in design.loads.get(net, ()):
            cell = design.types[instance]
            if cell.kind != "combinational":
                continue
            values = pin_values(design, instance, constants)
            for output in cell.outputs:
                if output in cell.three_state:
                    continue
                out_net = design.pins[instance].get(output)
                if out_net is None or out_net in constants:
                    continue
                value, _ = evaluator.function(cell.functions[output], (cell.name, output), values)
                if value is not None:
                    constants[out_net] = value
                    work.append(out_net)
    return constants, evaluator


def sensitized(design, evaluator, constants, instance, expression, key):
    values = pin_values(design, instance, constants)
    return evaluator.function(expression, key, values)


# Clock domains

def place_clocks(design, constants, evaluator, clocks):
    domain_of_net = {}
    problems = []

    def trace(net):
        seen = []
        while True:
            if net in domain_of_net:
                result = domain_of_net[net]
                break
            if net in seen:
                result = (None, f"clock loop through {net}")
                break
            seen.append(net)
            if net in constants:
                result = (None, f"clock tied to {constants[net]}")
                break
            driver = design.driver.get(net)
            if driver is None:
                result = (None, f"clock net {net} has no driver")
                break
            if driver[0] == "port":
                if driver[1] in clocks:
                    result = (driver[1], None)
                else:
                    result = (None, f"clock from input port {driver[1]}")
                break
            instance, pin = driver
            cell = design.types[instance]
            if cell.kind == "clock gate":
                net = design.pins[instance].get(cell.gate_clock)
                if net is None:
                    result = (None, f"clock gate {instance} has no clock")
                    break
                continue
            if cell.kind == "combinational" and pin not in cell.three_state:
                _, inputs = sensitized(design, evaluator, constants, instance, cell.functions[pin], (cell.name, pin))
                if len(inputs) == 1:
                    net = design.pins[instance][inputs.pop()]
                    continue
                result = (None, f"clock through {instance} ({cell.name}) with {len(inputs)} live inputs")
                break
            result = (None, f"clock from {cell.kind} {instance}")
            break
        for item in seen:
            domain_of_net[item] = result
        return result

    domains = {}
    for instance, cell in design.types.items():
        if cell.kind in ("flop", "latch"):
            pin = next(iter(cell.clock.variables()))
            net = design.pins[instance].get(pin)
            domain, problem = trace(net) if net else (None, f"clock pin {pin} unconnected")
            if domain is None:
                problems.append(f"{instance} ({cell.name}): {problem}")
            domains[instance] = domain
        elif cell.kind == "clock gate":
            net = design.pins[instance].get(cell.gate_clock)
            domains[instance] = trace(net)[0] if net else None
            if domains[instance] is None:
                problems.append(f"clock gate {instance}: {trace(net)[1] if net else 'clock unconnected'}")
        elif cell.kind == "macro":
            live = {}
            for pin in cell.macro_clocks:
                net = design.pins[instance].get(pin)
                if net is None or net in constants:
                    continue
                domain, problem = trace(net)
                if domain is None:
                    problems.append(f"macro {instance} pin {pin}: {problem}")
                live[pin] = domain
            domains[instance] = live
    return domains, problems


def macro_pin_domain(cell, live_clocks, pin):
    base = pin.split("[")[0]
    clock = cell.related_clock.get(base)
    if clock is not None:
        return live_clocks.get(clock, "inactive")
    if len(set(live_clocks.values())) == 1:
        return next(iter(live_clocks.values()))
    return None


# Reset trace

Finding = collections.namedtuple("Finding", "reset target kind pin net detail")


def trace_reset(design, constants, evaluator, domains, reset, reset_domain, port_domains):
    start = design.input_ports[reset]
    previous = {start: None}
    work = collections.deque([start])
    async_pins = []
    data_pins = []
    gate_pins = []
    macro_pins = []
    ports = []
    clock_pins = []

    def reach(net, source, step):
        if net is None or net in constants or net in previous:
            return
        previous[net] = (source, step)
        work.append(net)

    while work:
        net = work.popleft()
        for port in design.output_ports.get(net, ()):
            ports.append((port, net))
        for instance, pin in design.loads.get(net, ()):
            cell = design.types[instance]
            kind = cell.kind
            if kind == "combinational":
                for output in cell.outputs:
                    if output in cell.three_state:
                        live = cell.functions[output].variables() | {pin}
                    else:
                        _, live = sensitized(design, evaluator, constants, instance,
                                             cell.functions[output], (cell.name, output))
                    if pin in live:
                        reach(design.pins[instance].get(output), net, f"{instance}/{pin}>{output}")
            elif kind in ("flop", "latch"):
                asynchronous = False
                for name, expression in (("clear", cell.clear), ("preset", cell.preset)):
                    if expression is None:
                        continue
                    _, live = sensitized(design, evaluator, constants, instance, expression, (cell.name, name))
                    if pin in live:
                        asynchronous = True
                if asynchronous:
                    async_pins.append((instance, pin, net))
                    for output in cell.state_outputs:
                        reach(design.pins[instance].get(output), net, f"{instance}/{pin}>{output}")
                    continue
                _, live = sensitized(design, evaluator, constants, instance, cell.data, (cell.name, "data"))
                if pin in live:
                    data_pins.append((instance, pin, net))
                elif pin in cell.clock.variables():
                    clock_pins.append((instance, pin, net))
            elif kind == "clock gate":
                if pin == cell.gate_clock:
                    clock_pins.append((instance, pin, net))
                else:
                    gate_pins.append((instance, pin, net))
            elif kind == "macro":
                macro_pins.append((instance, pin, net))

    findings = []
    accepted = []
    own = collections.Counter()

    def other(domain):
        return domain is not None and domain != reset_domain

    for instance, pin, net in async_pins:
        if other(domains[instance]):
            findings.append(Finding(reset, instance, "asynchronous set or reset of a flop", pin, net,
                                    domains[instance]))
        else:
            own["asynchronous set or reset pins"] += 1
    for instance, pin, net in data_pins:
        if not other(domains[instance]):
            own["data pins"] += 1
            continue
        reason = synchronizer_fault(design, constants, evaluator, domains, instance, previous)
        if reason is None:
            accepted.append((instance, pin, net))
        else:
            findings.append(Finding(reset, instance, "data of a flop that is not a first synchronizer stage",
                                    pin, net, f"{domains[instance]}, {reason}"))
    for instance, pin, net in clock_pins:
        domain = domains[instance]
        if isinstance(domain, dict):
            domain = None
        if domain != reset_domain:
            findings.append(Finding(reset, instance, "clock pin", pin, net, domain or "no clock domain"))
        else:
            own["clock pins"] += 1
    for instance, pin, net in gate_pins:
        if other(domains[instance]):
            findings.append(Finding(reset, instance, "clock-gate enable", pin, net, domains[instance]))
        else:
            own["clock-gate enables"] += 1
    for instance, pin, net in macro_pins:
        cell = design.types[instance]
        domain = macro_pin_domain(cell, domains[instance], pin)
        if domain == "inactive":
            continue
        if domain is None:
            findings.append(Finding(reset, instance, "macro pin of no known clock", pin, net, "unplaced"))
        elif other(domain):
            findings.append(Finding(reset, instance, "macro pin", pin, net, domain))
        else:
            own["macro pins"] += 1
    for port, net in ports:
        domain = port_domains(port)
        if domain is None:
            own["output ports of no clock"] += 1
        elif domain != reset_domain:
            findings.append(Finding(reset, port, "output port, combinationally", port, net, domain))
        else:
            own["output ports"] += 1
    return findings, accepted, own, previous, len(previous)


def state_outputs(design, instance):
    cell = design.types[instance]
    return [design.pins[instance][output] for output in cell.state_outputs if output in design.pins[instance]]


# Why a flop reached at its data pin is not a first synchronizer stage, or None
def synchronizer_fault(design, constants, evaluator, domains, instance, reached):
    cell = design.types[instance]
    if cell.kind != "flop":
        return "a latch"
    for expression in (cell.clear, cell.preset):
        if expression is None:
            continue
        for pin in expression.variables():
            net = design.pins[instance].get(pin)
            if net in reached:
                return f"its asynchronous pin {pin} is reached too"
    sinks = []
    work = collections.deque(state_outputs(design, instance))
    seen = set(work)
    while work:
        net = work.popleft()
        if design.output_ports.get(net):
            return f"its output drives port {design.output_ports[net][0]}"
        for load, pin in design.loads.get(net, ()):
            load_cell = design.types[load]
            if load_cell.kind == "combinational":
                live_outputs = []
                for output in load_cell.outputs:
                    _, live = sensitized(design, evaluator, constants, load, load_cell.functions[output],
                                         (load_cell.name, output))
                    if pin in live:
                        if live != {pin}:
                            return f"its output feeds logic at {load}/{pin}"
                        live_outputs.append(output)
                for output in live_outputs:
                    following = design.pins[load].get(output)
                    if following is not None and following not in seen:
                        seen.add(following)
                        work.append(following)
            elif load_cell.kind in ("flop", "latch"):
                _, live = sensitized(design, evaluator, constants, load, load_cell.data, (load_cell.name, "data"))
                if pin in live:
                    sinks.append(load)
                    continue
                asynchronous = False
                for expression in (load_cell.clear, load_cell.preset):
                    if expression is not None and pin in expression.variables():
                        asynchronous = True
                if asynchronous or pin in load_cell.clock.variables():
                    return f"its output reaches {load}/{pin}"
            elif load_cell.kind == "clock gate":
                return f"its output reaches clock gate {load}/{pin}"
            elif load_cell.kind == "macro":
                return f"its output reaches macro {load}/{pin}"
    if len(sinks) != 1:
        return f"its output feeds {len(sinks)} flops"
    second = sinks[0]
    if design.types[second].kind != "flop":
        return f"its output feeds latch {second}"
    if domains[second] != domains[instance]:
        return f"its output feeds {second} of {domains[second]}"
    return None


def path_text(previous, net, reset, sink):
    steps = [sink]
    while previous[net] is not None:
        source, step = previous[net]
        steps.append(step)
        net = source
    steps.append(reset)
    return " > ".join(reversed(steps))


def port_domain_rule(rules):
    def domain(port):
        base = port.split("[")[0]
        for prefix, clock in rules:
            if base == prefix or base.startswith(prefix):
                return clock
        return None
    return domain


def pair(text, what):
    if "=" not in text:
        raise argparse.ArgumentTypeError(f"{what} must read NAME=VALUE, not {text!r}")
    name, value = text.split("=", 1)
    return name, value


def main():
    parser = argparse.ArgumentParser(description="Reset crossings between clock domains of a gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once for each library")
    parser.add_argument("--reset", action="append", type=lambda text: pair(text, "--reset"),
                        help="reset port and its clock, as core_rst_n=core_clk")
    parser.add_argument("--constant", action="append", type=lambda text: pair(text, "--constant"),
                        help="input port held in the functional mode, as scan_mode=0")
    parser.add_argument("--ports", action="append", type=lambda text: pair(text, "--ports"),
                        help="output port prefix and its clock, as ahb_=fab_clk")
    args = parser.parse_args()

    resets = args.reset or [("core_rst_n", "core_clk"), ("fab_rst_n", "fab_clk")]
    held = args.constant or [("scan_mode", "0"), ("scan_en", "0")]
    port_rules = args.ports or [("cor_", "core_clk"), ("ahb_", "fab_clk"), ("irq", "fab_clk")]
    clocks = sorted({clock for _, clock in resets})
    started = time.time()

    # A crash must not read as a finding, so every error leaves with exit 2.
    try:
        cells = read_liberty(args.liberty)
        progress(f"reading {args.netlist}")
        netlist = parse_netlist(args.netlist)
        design = Design(netlist, cells)
        kinds = collections.Counter(cell.kind for cell in design.types.values())
        progress(f"netlist {netlist.name}: {len(design.types)} instances, "
                 + ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items())))

        # require the ports that the rules name
        for name in [name for name, _ in resets] + [name for name, _ in held] + clocks:
            if name not in design.input_ports:
                raise CannotRun(f"input port {name} is not in the netlist")

        # hold the test controls
        seeds = {}
        for name, value in held:
            if value not in ("0", "1"):
                raise CannotRun(f"constant {name}={value} is neither 0 nor 1")
            seeds[design.input_ports[name]] = int(value)
        constants, evaluator = propagate_constants(design, seeds)
        progress("functional mode: " + ", ".join(f"{name}={value}" for name, value in held)
                 + f", {len(constants)} constant nets with the tie cells")

        # place every clocked cell on a clock
        domains, problems = place_clocks(design, constants, evaluator, clocks)
        counts = collections.Counter(domain for instance, domain in domains.items()
                                     if design.types[instance].kind in ("flop", "latch"))
        progress("clock domains of the flops: "
                 + ", ".join(f"{counts[clock]} on {clock}" for clock in clocks)
                 + f", {sum(1 for domain in domains.values() if domain is None)} unplaced")
        for problem in problems:
            progress(f"unplaced: {problem}")
        if problems:
            raise CannotRun(f"{len(problems)} clocked cells cannot be placed in a clock domain")

        # trace each reset into the other domain
        findings = []
        for reset, reset_domain in resets:
            progress(f"== {reset} ({reset_domain})")
            found, accepted, own, reached, size = trace_reset(
                design, constants, evaluator, domains, reset, reset_domain, port_domain_rule(port_rules))
            progress(f"{reset} reaches {size} nets; in its own domain "
                     + ", ".join(f"{number} {kind}" for kind, number in sorted(own.items())))
            if own["asynchronous set or reset pins"] == 0:
                raise CannotRun(f"{reset} reaches no asynchronous set or reset pin of its own domain")
            for instance, pin, net in sorted(accepted):
                progress(f"first synchronizer stage: {instance}/{pin}, {domains[instance]}")
            for finding in sorted(found, key=lambda item: (item.kind, item.target, item.pin)):
                where = finding.target if finding.target == finding.pin else f"{finding.target}/{finding.pin}"
                progress(f"unsynchronized: {reset} > {where}, {finding.kind} ({finding.detail})")
                progress(f"  path: {path_text(reached, finding.net, reset, where)}")
            progress(f"{reset}: {len(found)} unsynchronized entries, {len(accepted)} first synchronizer stages")
            findings += found
    except CannotRun as error:
        progress(f"reset crossings: cannot run: {error}")
        progress(f"RESET CROSSINGS FAIL (not judged) after {time.time() - started:.1f} s")
        return CANNOT_RUN
    except Exception:
        traceback.print_exc(file=sys.stdout)
        progress(f"RESET CROSSINGS FAIL (not judged, the check crashed) after {time.time() - started:.1f} s")
        return CANNOT_RUN

    by_reset = collections.Counter(finding.reset for finding in findings)
    summary = ", ".join(f"{reset} {by_reset[reset]}" for reset, _ in resets)
    verdict = "FAIL" if findings else "PASS"
    progress(f"RESET CROSSINGS {verdict}: {len(findings)} unsynchronized entries ({summary}) "
             f"in {args.netlist}, {time.time() - started:.1f} s")
    return FINDINGS if findings else PASS


if __name__ == "__main__":
    sys.exit(main())
