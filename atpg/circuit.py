#!/usr/bin/env python3
"""Writes the circuit and the fault list of the stuck-at fault simulator and test
generator from a flat netlist, its STIL scan protocol and the kit's Liberty files.

    circuit.py NETLIST STIL OUT_DIR [--liberty-dir DIR]
    circuit.py --self-test [--liberty-dir DIR]

Cell functions come from the Liberty files of the TT corner. Every compiled
program is checked on all input combinations against the Liberty expression,
and the chain links against the STIL marks in shift mode. The self-test shows
the function checks failing on deliberately wrong programs.
"""

import argparse
import gzip
import os
import pathlib
import random
import re
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "netlist"))
sys.path.insert(0, str(ROOT / "tests" / "capture"))
sys.path.insert(0, str(ROOT / "flow"))
from netlist import Netlist  # noqa: E402
from patterns import OFF_CHAIN  # noqa: E402
from stil_view import read_chains  # noqa: E402

MACRO = re.compile(r"^fakeram_256x(64|128)$")
CELL_GROUP = re.compile(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;"\n]*?)[ \t]*(?:;|\n|\Z)', re.S)
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|([!'*&+|^()]))")
SHIFT_CONSTANTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "cfg_rst_n": 1, "cfg_phase": 0}
TIED_CONSTANTS = {"test_mode": 1}
ATTRIBUTE_GROUPS = {"cell", "pin", "ff", "latch", "statetable", "bus", "bundle"}
SEQUENTIAL_PINS = {"sdff": ["D", "SE", "SI", "CLK"], "dff": ["D", "CLK"], "dffasr": ["D", "CLK", "RESETN", "SETN"]}
ICG_PINS = ["CLK", "ENA", "SE"]
ICG_PROGRAM = "CLK ENA SE | &".split()
X = 2
NOT = (1, 0, X)
AND = ((0, 0, 0), (0, 1, X), (0, X, X))
OR = ((0, 1, X), (1, 1, 1), (X, 1, X))
XOR = ((0, 1, X), (1, 0, X), (X, X, X))


def majority(a, b, c):
    return (a & b) | (a & c) | (b & c)


# hand-written truth of a few cells, keyed by the master without drive and threshold
KNOWN = {
    "INV": {"Y": lambda v: 1 - v["A"]},
    "BUF": {"Y": lambda v: v["A"]},
    "NAND2": {"Y": lambda v: 1 - (v["A"] & v["B"])},
    "NOR2": {"Y": lambda v: 1 - (v["A"] | v["B"])},
    "AO21": {"Y": lambda v: (v["A1"] & v["A2"]) | v["B"]},
    "AO22": {"Y": lambda v: (v["A1"] & v["A2"]) | (v["B1"] & v["B2"])},
    "AO32": {"Y": lambda v: (v["A1"] & v["A2"] & v["A3"]) | (v["B1"] & v["B2"])},
    "OAI21": {"Y": lambda v: 1 - ((v["A1"] | v["A2"]) & v["B"])},
    "XOR2": {"Y": lambda v: v["A"] ^ v["B"]},
    "XNOR2": {"Y": lambda v: 1 - (v["A"] ^ v["B"])},
    "MAJ": {"Y": lambda v: majority(v["A"], v["B"], v["C"])},
    "FA": {"CON": lambda v: 1 - majority(v["A"], v["B"], v["CI"]),
           "SN": lambda v: 1 - (v["A"] ^ v["B"] ^ v["CI"])},
}
KNOWN_NAME = re.compile(r"^([A-Z]+\d*?)(?:x\w+)?_ASAP7_75t_\w+$")


class Failure(Exception):
    pass


# liberty groups

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []


def read_attributes(group, text):
    for match in ATTRIBUTE.finditer(text):
        value = match.group(2)
        if value.startswith('"'):
            value = value[1:-1]
        group.attributes[match.group(1)] = value


def parse_group(text, opening, kind, names, source):
    """The group whose body follows the brace at text[opening], nested groups included."""
    root = Group(kind, names)
    stack = [root]
    position = opening + 1
    next_open = text.find("{", position)
    while stack:
        closing = text.find("}", position)
        if closing < 0:
            raise Failure(f"{source}: group {kind} ({', '.join(names)}) is not closed")
        if next_open != -1 and next_open < position:
            next_open = text.find("{", position)
        if next_open != -1 and next_open < closing:
            head = text[position:next_open].rstrip()
            arguments = head.rfind("(")
            prefix = head[:arguments].rstrip()
            start = len(prefix)
            while start and (prefix[start - 1].isalnum() or prefix[start - 1] == "_"):
                start -= 1
            if not head.endswith(")") or arguments < 0 or start == len(prefix):
                raise Failure(f"{source}: cannot read the group header before {head[-60:]!r}")
            if stack[-1].kind in ATTRIBUTE_GROUPS:
                read_attributes(stack[-1], prefix[:start])
            child = Group(prefix[start:], [name.strip().strip('"') for name in head[arguments + 1:-1].split(",")])
            stack[-1].children.append(child)
            stack.append(child)
            position = next_open + 1
        else:
            if stack[-1].kind in ATTRIBUTE_GROUPS:
                read_attributes(stack[-1], text[position:closing])
            stack.pop()
            position = closing + 1
    return root


def read_liberty(directory, masters):
    """The cell groups of the wanted masters from the TT corner files, and the files read."""
    paths = sorted(set(directory.glob("*_TT_*.lib")) | set(directory.glob("*_TT_*.lib.gz")))
    if not paths:
        raise Failure(f"{directory} holds no Liberty file of the TT corner")
    cells = {}
    for path in paths:
        if path.suffix == ".gz":
            text = gzip.open(path, "rt").read()
        else:
            text = path.read_text()
        for match in CELL_GROUP.finditer(text):
            name = match.group(1)
            if name not in masters:
                continue
            if name in cells:
                raise Failure(f"cell {name} is in {cells[name][1].name} and in {path.name}")
            cells[name] = (parse_group(text, match.end() - 1, "cell", [name], path.name), path)
    return {name: group for name, (group, _) in cells.items()}, paths


# expressions

def parse_expression(text):
    """A Liberty function as a tree: a pin name, a constant, or (operator, operands)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read {text[position:]!r} in function {text!r}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        token = peek()
        if token is None or (expected and token != expected):
            raise Failure(f"function {text!r} ends early or lacks {expected}")
        index += 1
        return token

    def starts_operand(token):
        return token is not None and (token in ("(", "!") or token[0].isalnum() or token[0] == "_")

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("|", terms)

    def conjunction():
        factors = [exclusive()]
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else ("&", factors)

    def exclusive():
        terms = [negation()]
        while peek() == "^":
            take()
            terms.append(negation())
        return terms[0] if len(terms) == 1 else ("^", terms)

    def negation():
        if peek() == "!":
            take()
            return ("!", [negation()])
        token = take()
        if token == "(":
            tree = disjunction()
            take(")")
        elif token[0].isalnum() or token[0] == "_":
            tree = token
        else:
            raise Failure(f"unexpected {token!r} in function {text!r}")
        if peek() == "'":
            raise Failure(f"function {text!r} uses the postfix ', which is not supported")
        return tree

    tree = disjunction()
    if peek() is not None:
        raise Failure(f"unexpected {peek()!r} in function {text!r}")
    return tree


def postfix(tree):
    if isinstance(tree, str):
        if tree in ("0", "1"):
            raise Failure("a constant in a cell function cannot be written as a program")
        return [tree]
    operator, operands = tree
    tokens = postfix(operands[0])
    if operator == "!":
        return tokens + ["!"]
    for operand in operands[1:]:
        tokens += postfix(operand) + [operator]
    return tokens


def columns(names):
    """Truth-table columns of the inputs over every combination (bit k = combination k)."""
    size = 1 << len(names)
    result = {}
    for position, name in enumerate(names):
        column = 0
        for combination in range(size):
            if combination >> position & 1:
                column |= 1 << combination
        result[name] = column
    return result, (1 << size) - 1


def program_truth(program, names):
    values, mask = columns(names)
    stack = []
    for token in program:
        if token == "!":
            stack.append(mask ^ stack.pop())
        elif token in ("&", "|", "^"):
            right = stack.pop()
            left = stack.pop()
            stack.append(left & right if token == "&" else left | right if token == "|" else left ^ right)
        elif token in values:
            stack.append(values[token])
        else:
            raise Failure(f"program token {token!r} is no input pin")
    if len(stack) != 1:
        raise Failure(f"program {' '.join(program)} leaves {len(stack)} values")
    return stack[0]


class Column:
    """A truth-table column for Python's own evaluation of a Liberty expression: ~ is not,
    * is xor, & and | as usual, which keeps Liberty's precedence of ! over ^ over & over |."""

    def __init__(self, bits, mask):
        self.bits = bits
        self.mask = mask

    def __invert__(self):
        return Column(self.mask ^ self.bits, self.mask)

    def __mul__(self, other):
        return Column(self.bits ^ other.bits, self.mask)

    def __and__(self, other):
        return Column(self.bits & other.bits, self.mask)

    def __or__(self, other):
        return Column(self.bits | other.bits, self.mask)


def expression_truth(text, names):
    """The truth table of a Liberty expression by Python's evaluation of a translated string."""
    values, mask = columns(names)
    source = re.sub(r"([\w\])])\s+(?=[\w(!])", r"\1 & ", text.strip())
    source = source.replace("*", "&").replace("+", "|").replace("^", "*").replace("!", "~")
    unknown = set()

    def operand(match):
        word = match.group(0)
        if word in ("0", "1"):
            return f"Column({mask if word == '1' else 0}, {mask})"
        if word not in values:
            unknown.add(word)
        return f"value[{word!r}]"

    source = re.sub(r"[A-Za-z_][\w\[\]\.]*|\b[01]\b", operand, source)
    if unknown:
        raise Failure(f"expression {text!r} names {' '.join(sorted(unknown))}, which are not inputs")
    columns_by_name = {name: Column(bits, mask) for name, bits in values.items()}
    return eval(source, {"__builtins__": {}, "Column": Column}, {"value": columns_by_name}).bits


def check_function(master, output, expression, program, inputs):
    """Differences between a program and the Liberty expression, and the hand truth if any."""
    problems = []
    compiled = program_truth(program, inputs)
    expected = expression_truth(expression, inputs)
    if compiled != expected:
        combination = ((compiled ^ expected) & -(compiled ^ expected)).bit_length() - 1
        setting = " ".join(f"{name}={combination >> index & 1}" for index, name in enumerate(inputs))
        problems.append(f"{master} {output}: program {' '.join(program)} differs from {expression!r} at {setting}")
    match = KNOWN_NAME.match(master)
    truth = KNOWN.get(match.group(1), {}).get(output) if match else None
    if truth is not None:
        for combination in range(1 << len(inputs)):
            setting = {name: combination >> index & 1 for index, name in enumerate(inputs)}
            try:
                wanted = truth(setting)
            except KeyError as error:
                problems.append(f"{master} {output}: the hand truth needs pin {error}")
                break
            if compiled >> combination & 1 != wanted:
                shown = " ".join(f"{name}={value}" for name, value in setting.items())
                problems.append(f"{master} {output}: program {' '.join(program)} differs from the hand truth at {shown}")
                break
    return problems, truth is not None


# cell types

class CellType:
    def __init__(self, master, kind, inputs, outputs):
        self.master = master
        self.kind = kind
        self.inputs = inputs
        self.outputs = outputs
        self.programs = {}
        self.truths = {}
        self.gate = None
        self.hand_checked = 0
        self.memo = {}


def sram_type(master, width):
    inputs = [f"addr_in[{bit}]" for bit in range(8)] + ["we_in"] + [f"wd_in[{bit}]" for bit in range(width)]
    return CellType(master, "sram", inputs + ["clk", "ce_in"], [f"rd_out[{bit}]" for bit in range(width)])


def pin_groups(group):
    pins = {}
    for child in group.children:
        if child.kind in ("bus", "bundle"):
            raise Failure(f"{group.names[0]} has a {child.kind} ({child.names[0]}), which is not supported")
        if child.kind == "pin":
            for name in child.names:
                pins[name] = child.attributes
    return pins


def sequential_type(master, group, pins, inputs, outputs):
    ffs = [child for child in group.children if child.kind == "ff"]
    if len(ffs) != 1 or len(ffs[0].names) != 2:
        raise Failure(f"{master} has {len(ffs)} ff groups, not one with two variables")
    ff = ffs[0]
    kind = next((name for name, order in SEQUENTIAL_PINS.items() if set(order) == set(inputs)), None)
    if kind is None or outputs != ["QN"]:
        raise Failure(f"{master}: a flop with inputs {' '.join(inputs)} and outputs {' '.join(outputs)} is not supported")
    state, complement = ff.names
    function = pins["QN"].get("function", "").strip()
    if function in (state, f"({state})"):
        qn_is_state = True
    elif function in (complement, f"({complement})", f"!{state}", f"(!{state})"):
        qn_is_state = False
    else:
        raise Failure(f"{master}: QN has function {function!r}, not a variable of ff ({state}, {complement})")
    if ff.attributes.get("clocked_on", "").strip() not in ("CLK", "(CLK)"):
        raise Failure(f"{master}: clocked_on is {ff.attributes.get('clocked_on')!r}, not CLK")
    order = SEQUENTIAL_PINS[kind]
    cell = CellType(master, kind, order, ["QN"])
    data = [name for name in order if name != "CLK"]
    values, mask = columns(data)
    if kind == "sdff":
        wanted = (values["SE"] & values["SI"]) | ((mask ^ values["SE"]) & values["D"])
    else:
        wanted = values["D"]
    next_state = expression_truth(ff.attributes.get("next_state", ""), data)
    if (mask ^ next_state if qn_is_state else next_state) != wanted:
        raise Failure(f"{master}: next_state {ff.attributes.get('next_state')!r} does not load "
                      f"{'SE ? SI : D' if kind == 'sdff' else 'D'} into not(QN)")
    cell.truths["QN"] = wanted
    if kind == "dffasr":
        # preset raises the ff variable, which takes Q low when the variable is QN
        reset, setting = ("preset", "clear") if qn_is_state else ("clear", "preset")
        for attribute, pin in ((reset, "RESETN"), (setting, "SETN")):
            text = ff.attributes.get(attribute)
            if text is None or expression_truth(text, data) != mask ^ values[pin]:
                raise Failure(f"{master}: {attribute} is {text!r}, not !{pin}")
    elif any(name in ff.attributes for name in ("clear", "preset")):
        raise Failure(f"{master}: an asynchronous clear or preset is not supported for kind {kind}")
    return cell


def clock_gate_type(master, group, pins, inputs, outputs):
    if sorted(inputs) != sorted(ICG_PINS) or outputs != ["GCLK"]:
        raise Failure(f"{master}: a clock gate with inputs {' '.join(inputs)} and outputs {' '.join(outputs)}")
    if not group.attributes["clock_gating_integrated_cell"].startswith("latch_posedge"):
        raise Failure(f"{master}: clock gating {group.attributes['clock_gating_integrated_cell']} is not supported")
    tables = [child for child in group.children if child.kind == "statetable"]
    if len(tables) != 1 or tables[0].names != ["CLK ENA SE", "IQ"]:
        raise Failure(f"{master}: no statetable (\"CLK ENA SE\", \"IQ\")")

    # the latch follows ENA | SE while CLK is low and holds while it is high
    rows = []
    for row in tables[0].attributes.get("table", "").replace("\\", " ").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != 3 or len(fields[2]) != 1:
            raise Failure(f"{master}: cannot read the statetable row {row.strip()!r}")
        rows.append((fields[0], fields[2][0]))
    for combination in range(8):
        clock, enable, test = (combination >> 2) & 1, (combination >> 1) & 1, combination & 1
        wanted = "N" if clock else "HL"[not (enable or test)]
        found = {result for levels, result in rows
                 if all(level == "-" or level == "LH"[value] for level, value in zip(levels, (clock, enable, test)))}
        if found != {wanted}:
            raise Failure(f"{master}: statetable gives {sorted(found)} at CLK={clock} ENA={enable} SE={test}")
    state_function = pins["GCLK"].get("state_function", "")
    values, mask = columns(["CLK", "IQ"])
    if expression_truth(state_function, ["CLK", "IQ"]) != values["CLK"] & values["IQ"]:
        raise Failure(f"{master}: GCLK has state_function {state_function!r}, not CLK & IQ")
    cell = CellType(master, "icg", list(ICG_PINS), ["GCLK"])
    cell.programs["GCLK"] = list(ICG_PROGRAM)
    cell.truths["GCLK"] = program_truth(ICG_PROGRAM, ICG_PINS)
    return cell


def cell_type(master, group, problems):
    pins = pin_groups(group)
    inputs, outputs = [], []
    for name, attributes in pins.items():
        direction = attributes.get("direction")
        if direction == "input":
            inputs.append(name)
        elif direction == "output":
            outputs.append(name)
        elif direction != "internal":
            raise Failure(f"{master}: pin {name} has direction {direction}")
    if "clock_gating_integrated_cell" in group.attributes:
        return clock_gate_type(master, group, pins, inputs, outputs)
    if any(child.kind == "ff" for child in group.children):
        return sequential_type(master, group, pins, inputs, outputs)
    if any(child.kind in ("latch", "statetable") for child in group.children):
        raise Failure(f"{master} is a latch or state table cell, which is not supported")
    functions = {name: pins[name].get("function") for name in outputs}
    if not inputs and len(outputs) == 1 and functions[outputs[0]] in ("0", "1"):
        return CellType(master, "tie" + functions[outputs[0]], [], outputs)
    missing = [name for name, function in functions.items() if not function]
    if missing or not outputs:
        raise Failure(f"{master} has no function for output {' '.join(missing) or '(none)'}")
    cell = CellType(master, "comb", inputs, outputs)
    for name in outputs:
        cell.programs[name] = postfix(parse_expression(functions[name]))
        cell.truths[name] = program_truth(cell.programs[name], inputs)
        found, known = check_function(master, name, functions[name], cell.programs[name], inputs)
        problems.extend(found)
        cell.hand_checked += known
    cell.gate = gate_of(cell)
    return cell


def gate_of(cell):
    """The gate a single-output function is, for collapsing: buf, inv, and, nand, or, nor."""
    if len(cell.outputs) != 1 or not cell.inputs:
        return None
    truth = cell.truths[cell.outputs[0]]
    values, mask = columns(cell.inputs)
    if len(cell.inputs) == 1:
        return {values[cell.inputs[0]]: "buf", mask ^ values[cell.inputs[0]]: "inv"}.get(truth)
    top = 1 << (mask.bit_length() - 1)
    return {top: "and", mask ^ top: "nand", mask ^ 1: "or", 1: "nor"}.get(truth)


def build_types(masters, directory):
    types = {}
    problems = []
    wanted = set()
    for master in masters:
        match = MACRO.match(master)
        if match:
            types[master] = sram_type(master, int(match.group(1)))
        else:
            wanted.add(master)
    groups, paths = read_liberty(directory, wanted)
    missing = sorted(wanted - set(groups))
    if missing:
        raise Failure(f"no Liberty cell for {' '.join(missing)}")
    for master in sorted(wanted):
        types[master] = cell_type(master, groups[master], problems)
    if problems:
        raise Failure("compiled functions differ:\n  " + "\n  ".join(problems))
    return types, paths


# three-valued evaluation

def kleene(cell, values):
    """Output values of a cell for input values 0, 1 or X, memoised per type."""
    key = tuple(values)
    if key in cell.memo:
        return cell.memo[key]
    if cell.kind == "tie0":
        result = [0]
    elif cell.kind == "tie1":
        result = [1]
    elif cell.kind in ("comb", "icg"):
        inputs = dict(zip(cell.inputs, values))
        result = []
        for output in cell.outputs:
            stack = []
            for token in cell.programs[output]:
                if token == "!":
                    stack.append(NOT[stack.pop()])
                elif token in ("&", "|", "^"):
                    right = stack.pop()
                    left = stack.pop()
                    table = AND if token == "&" else OR if token == "|" else XOR
                    stack.append(table[left][right])
                else:
                    stack.append(inputs[token])
            result.append(stack[0])
    else:
        result = [X] * len(cell.outputs)
    cell.memo[key] = result
    return result


def depends(cell, output, pin, values):
    """Whether an output can change with one input while the known inputs keep their values."""
    if cell.kind in ("sram", "dff", "dffasr") or (cell.kind == "sdff" and cell.inputs[pin] == "CLK"):
        return True
    truth = cell.truths[cell.outputs[output]]
    inputs = [name for name in cell.inputs if cell.kind != "sdff" or name != "CLK"]
    position = inputs.index(cell.inputs[pin])
    names = {name: index for index, name in enumerate(inputs)}
    fixed_mask = fixed_bits = 0
    for name, value in zip(cell.inputs, values):
        if name in names and value != X and names[name] != position:
            fixed_mask |= 1 << names[name]
            fixed_bits |= value << names[name]
    for combination in range(1 << len(inputs)):
        if combination & fixed_mask == fixed_bits and not combination >> position & 1:
            if (truth >> combination & 1) != (truth >> (combination | 1 << position) & 1):
                return True
    return False


# the circuit

class Circuit:
    def __init__(self, netlist, types):
        self.netlist = netlist
        self.module = netlist.module
        self.types = types
        self.type_ids = {master: index for index, master in enumerate(sorted(types))}
        self.nets = []
        self.net_ids = {}
        self.cells = []
        for port in netlist.inputs + netlist.outputs:
            self.net(port)
        for name, instance in netlist.instances.items():
            cell = types[instance.master]
            connected = {}
            for pin, nets in instance.pins.items():
                bus = [bit for bit in cell.inputs + cell.outputs if bit.startswith(pin + "[")]
                if bus:
                    if nets and len(nets) != len(bus):
                        raise Failure(f"{name}: pin {pin} has {len(nets)} nets for {len(bus)} bits")
                    # concatenations and bus names list the most significant bit first
                    for bit, net in zip(range(len(bus) - 1, -1, -1), nets):
                        connected[f"{pin}[{bit}]"] = net
                elif pin in cell.inputs or pin in cell.outputs:
                    if len(nets) > 1:
                        raise Failure(f"{name}: pin {pin} has {len(nets)} nets")
                    if nets:
                        connected[pin] = nets[0]
                else:
                    raise Failure(f"{name}: {instance.master} has no signal pin {pin}")
            unconnected = [pin for pin in cell.inputs if pin not in connected]
            if unconnected:
                raise Failure(f"{name}: input {' '.join(unconnected)} is unconnected")
            inputs = [self.net(connected[pin]) for pin in cell.inputs]
            outputs = [self.net(connected.get(pin, f"{name}/{pin}")) for pin in cell.outputs]
            self.cells.append((name, cell, inputs, outputs))
        self.inputs = [self.net_ids[port] for port in netlist.inputs]
        self.outputs = [self.net_ids[port] for port in netlist.outputs]
        self.cell_ids = {name: index for index, (name, _, _, _) in enumerate(self.cells)}
        self.connect()

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.nets)
            self.nets.append(name)
        return self.net_ids[name]

    def connect(self):
        self.drivers = [None] * len(self.nets)
        self.loads = [[] for _ in self.nets]
        for port, net in zip(self.netlist.inputs, self.inputs):
            self.drivers[net] = ("port", port)
        for index, (name, cell, inputs, outputs) in enumerate(self.cells):
            for pin, net in enumerate(outputs):
                if self.drivers[net] is not None:
                    raise Failure(f"net {self.nets[net]} is driven by {self.describe(self.drivers[net])} "
                                  f"and by {name}/{cell.outputs[pin]}")
                self.drivers[net] = (index, pin)
            for pin, net in enumerate(inputs):
                self.loads[net].append((index, pin))
        undriven = [self.nets[net] for net in range(len(self.nets)) if self.drivers[net] is None]
        if undriven:
            raise Failure(f"{len(undriven)} nets are driven by no cell and no input, such as {' '.join(undriven[:5])}")

    def describe(self, driver):
        if driver[0] == "port":
            return f"input {driver[1]}"
        name, cell, _, _ = self.cells[driver[0]]
        return f"{name}/{cell.outputs[driver[1]]}"

    def order(self):
        """The combinational cells, each after the cells that drive its inputs."""
        combinational = [cell.kind in ("comb", "icg", "tie0", "tie1") for _, cell, _, _ in self.cells]
        waiting = [0] * len(self.cells)
        for index, (_, _, inputs, _) in enumerate(self.cells):
            if combinational[index]:
                for net in inputs:
                    driver = self.drivers[net]
                    if driver[0] != "port" and combinational[driver[0]]:
                        waiting[index] += 1
        ready = [index for index in range(len(self.cells)) if combinational[index] and not waiting[index]]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for net in self.cells[index][3]:
                for load, _ in self.loads[net]:
                    if combinational[load]:
                        waiting[load] -= 1
                        if not waiting[load]:
                            ready.append(load)
        if len(order) != sum(combinational):
            looped = [self.cells[index][0] for index in range(len(self.cells)) if combinational[index] and waiting[index]]
            raise Failure(f"{len(looped)} cells are on or behind a combinational loop, such as {' '.join(looped[:3])}")
        return order

    def propagate(self, constants, order):
        """Three-valued constant propagation from the given inputs and the tie cells."""
        values = [X] * len(self.nets)
        for port, net in zip(self.netlist.inputs, self.inputs):
            values[net] = constants.get(port, X)
        for index in order:
            _, cell, inputs, outputs = self.cells[index]
            for net, value in zip(outputs, kleene(cell, [values[net] for net in inputs])):
                values[net] = value
        return values

    def simulate(self, sources, order, mask):
        """Bit-parallel two-valued evaluation from values on the source nets."""
        values = list(sources)
        for index in order:
            _, cell, inputs, outputs = self.cells[index]
            if cell.kind in ("tie0", "tie1"):
                values[outputs[0]] = mask if cell.kind == "tie1" else 0
                continue
            pins = {name: values[net] for name, net in zip(cell.inputs, inputs)}
            for output, net in zip(cell.outputs, outputs):
                stack = []
                for token in cell.programs[output]:
                    if token == "!":
                        stack.append(mask ^ stack.pop())
                    elif token == "&":
                        stack.append(stack.pop() & stack.pop())
                    elif token == "|":
                        stack.append(stack.pop() | stack.pop())
                    elif token == "^":
                        stack.append(stack.pop() ^ stack.pop())
                    else:
                        stack.append(pins[token])
                values[net] = stack[0]
        return values


def scan_structure(circuit, chains_by_name):
    """The chains as cell ids, with their ports, and the flops off the chains with their states."""
    names = [f"chain_{index}" for index in range(len(chains_by_name))]
    if sorted(chains_by_name) != sorted(names):
        raise Failure(f"the STIL chains are {' '.join(sorted(chains_by_name))}, not chain_0 to chain_{len(names) - 1}")
    chains = []
    placed = set()
    for name in names:
        chain = chains_by_name[name]
        if chain["length"] != len(chain["cells"]):
            raise Failure(f"{name} has ScanLength {chain['length']} and {len(chain['cells'])} cells")
        if chain["scan_in"] not in circuit.netlist.inputs or chain["scan_out"] not in circuit.netlist.outputs:
            raise Failure(f"{name} runs from {chain['scan_in']} to {chain['scan_out']}, which are not ports")
        ids = []
        for cell_name, _ in chain["cells"]:
            index = circuit.cell_ids.get(cell_name)
            if index is None:
                raise Failure(f"{name}: scan cell {cell_name} is not in the netlist")
            if circuit.cells[index][1].kind != "sdff":
                raise Failure(f"{name}: scan cell {cell_name} is a {circuit.cells[index][1].master}, not a scan flop")
            if index in placed:
                raise Failure(f"scan cell {cell_name} is listed twice")
            placed.add(index)
            ids.append(index)
        chains.append((chain["scan_in"], chain["scan_out"], ids, [marked for _, marked in chain["cells"]],
                       chain["inversion"]))
    off_chain = []
    for index, (name, cell, _, _) in enumerate(circuit.cells):
        if cell.kind == "sdff" and index not in placed:
            raise Failure(f"scan flop {name} is on no chain")
        if cell.kind in ("dff", "dffasr"):
            states = [state for pattern, state in OFF_CHAIN if pattern.search(name)]
            if len(states) != 1:
                raise Failure(f"flop {name} is on no chain and not one of the known flops off the chains")
            off_chain.append((index, states[0]))
    return chains, off_chain


def check_links(circuit, chains, order, seed=1450):
    """Differences between the chain links in shift mode and the STIL's inversion marks."""
    width = 64
    mask = (1 << width) - 1
    generator = random.Random(seed)
    sources = [0] * len(circuit.nets)
    for port, net in zip(circuit.netlist.inputs, circuit.inputs):
        constant = SHIFT_CONSTANTS.get(port)
        sources[net] = generator.getrandbits(width) if constant is None else mask * constant
    for _, cell, _, outputs in circuit.cells:
        if cell.kind in ("sdff", "dff", "dffasr", "sram"):
            for net in outputs:
                sources[net] = generator.getrandbits(width)
    values = circuit.simulate(sources, order, mask)
    problems = []
    for number, (scan_in, scan_out, ids, marks, inversion) in enumerate(chains):
        leaving = values[circuit.net_ids[scan_in]]
        parity = 0
        for position, (index, marked) in enumerate(zip(ids, marks)):
            name, cell, inputs, outputs = circuit.cells[index]
            if values[inputs[cell.inputs.index("SI")]] != leaving ^ (mask if marked else 0):
                problems.append(f"chain {number} cell {position} ({name}): SI does not follow the element "
                                f"before it {'inverted' if marked else 'plainly'}")
            parity ^= marked
            leaving = mask ^ values[outputs[0]]
        last = inversion ^ parity
        if values[circuit.net_ids[scan_out]] != leaving ^ (mask if last else 0):
            problems.append(f"chain {number}: {scan_out} does not follow the last cell with the STIL's inversion")
    return problems


# faults

class Faults:
    def __init__(self, circuit):
        self.circuit = circuit
        self.sites = []
        self.cell_sites = []
        for name, cell, inputs, outputs in circuit.cells:
            self.cell_sites.append(len(self.sites))
            for pin, net in zip(cell.inputs + cell.outputs, inputs + outputs):
                self.sites.append((f"{name}/{pin}", net))
        self.input_sites = {}
        self.output_sites = {}
        for port, net in zip(circuit.netlist.inputs, circuit.inputs):
            self.input_sites[port] = len(self.sites)
            self.sites.append((port, net))
        for port, net in zip(circuit.netlist.outputs, circuit.outputs):
            self.output_sites[port] = len(self.sites)
            self.sites.append((port, net))
        self.parent = list(range(2 * len(self.sites)))

    def pin_site(self, index, pin):
        return self.cell_sites[index] + pin

    def output_site(self, index, output):
        return self.cell_sites[index] + len(self.circuit.cells[index][1].inputs) + output

    def driver_site(self, net):
        driver = self.circuit.drivers[net]
        if driver[0] == "port":
            return self.input_sites[driver[1]]
        return self.output_site(*driver)

    def find(self, fault):
        root = fault
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[fault] != root:
            self.parent[fault], fault = root, self.parent[fault]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first < second:
            self.parent[second] = first
        elif second < first:
            self.parent[first] = second

    def collapse(self):
        circuit = self.circuit
        port_loads = [[] for _ in circuit.nets]
        for port, net in zip(circuit.netlist.outputs, circuit.outputs):
            port_loads[net].append(self.output_sites[port])
        for net in range(len(circuit.nets)):
            loads = [self.pin_site(index, pin) for index, pin in circuit.loads[net]] + port_loads[net]
            if len(loads) == 1:
                driver = self.driver_site(net)
                for value in (0, 1):
                    self.union(2 * driver + value, 2 * loads[0] + value)
        for index, (_, cell, inputs, _) in enumerate(circuit.cells):
            if cell.gate is None:
                continue
            output = self.output_site(index, 0)
            for pin in range(len(inputs)):
                site = self.pin_site(index, pin)
                if cell.gate == "buf":
                    self.union(2 * site, 2 * output)
                    self.union(2 * site + 1, 2 * output + 1)
                elif cell.gate == "inv":
                    self.union(2 * site, 2 * output + 1)
                    self.union(2 * site + 1, 2 * output)
                else:
                    stuck = 0 if cell.gate in ("and", "nand") else 1
                    inverted = cell.gate in ("nand", "nor")
                    self.union(2 * site + stuck, 2 * output + (stuck ^ inverted))

    def shift_sites(self, chains, off_chain, values):
        """Sites in the shift-mode fan-in of the scan inputs, enables and clocks, the off-chain
        flops' inputs and the scan outputs; pins that cannot reach their cell's output are not followed."""
        circuit = self.circuit
        marked = set()
        pending = []

        def reach(index, pin):
            marked.add(self.pin_site(index, pin))
            pending.append(circuit.cells[index][2][pin])

        for _, scan_out, ids, _, _ in chains:
            for index in ids:
                for pin in ("SI", "SE", "CLK"):
                    reach(index, circuit.cells[index][1].inputs.index(pin))
            marked.add(self.output_sites[scan_out])
            pending.append(circuit.net_ids[scan_out])
        for index, _ in off_chain:
            for pin in range(len(circuit.cells[index][1].inputs)):
                reach(index, pin)
        blocked = 0
        followed = set()
        while pending:
            net = pending.pop()
            marked.add(self.driver_site(net))
            driver = circuit.drivers[net]
            if driver[0] == "port" or driver in followed:
                continue
            followed.add(driver)
            source, output = driver
            _, cell, inputs, _ = circuit.cells[source]
            known = [values[net] for net in inputs]
            for pin in range(len(inputs)):
                if depends(cell, output, pin, known):
                    reach(source, pin)
                else:
                    blocked += 1
        return marked, blocked

    def groups(self, chains, off_chain, tied_values, shift_values):
        """The classes in order of their representatives, with group and size, and the mixed classes."""
        shift, blocked = self.shift_sites(chains, off_chain, shift_values)
        member = []
        overlap = 0
        for site, (_, net) in enumerate(self.sites):
            for value in (0, 1):
                tied = tied_values[net] == value
                # a site held at its stuck value all through the shift cannot alter it
                if site in shift and shift_values[net] != value:
                    member.append("shift")
                    overlap += tied
                else:
                    member.append(f"tied{value}" if tied else "capture")
        classes = {}
        for fault in range(len(member)):
            classes.setdefault(self.find(fault), []).append(fault)
        records = []
        mixed = {}
        for root in sorted(classes):
            faults = classes[root]
            kinds = {member[fault] for fault in faults}
            if "shift" in kinds:
                group = "shift"
            elif member[root].startswith("tied"):
                group = member[root]
            else:
                group = "capture"
            if len(kinds) > 1:
                key = "+".join(sorted(kinds)) + " as " + group
                mixed[key] = mixed.get(key, 0) + 1
            records.append((root, group, len(faults)))
        return records, mixed, overlap, blocked, len(shift)


# output

def write_circuit(path, circuit, paths, chains, off_chain):
    lines = [f"circuit {circuit.module}", f"liberty {len(paths)}"]
    lines += [f"net {index} {name}" for index, name in enumerate(circuit.nets)]
    lines += [f"input {net} {port}" for port, net in zip(circuit.netlist.inputs, circuit.inputs)]
    lines += [f"output {net} {port}" for port, net in zip(circuit.netlist.outputs, circuit.outputs)]
    for master, index in circuit.type_ids.items():
        cell = circuit.types[master]
        lines.append(" ".join(["type", str(index), master, cell.kind, str(len(cell.inputs)), *cell.inputs,
                               str(len(cell.outputs)), *cell.outputs]))
    for master, index in circuit.type_ids.items():
        for output, program in circuit.types[master].programs.items():
            lines.append(f"function {index} {output} {' '.join(program)}")
    for index, (name, cell, inputs, outputs) in enumerate(circuit.cells):
        lines.append(" ".join(["cell", str(index), name, str(circuit.type_ids[cell.master])]
                              + [str(net) for net in inputs + outputs]))
    for number, (scan_in, scan_out, ids, _, _) in enumerate(chains):
        lines.append(f"chain {number} {scan_in} {scan_out} {len(ids)} {' '.join(str(index) for index in ids)}")
    lines += [f"offchain {index} {state}" for index, state in off_chain]
    lines.append("end")
    path.write_text("\n".join(lines) + "\n")


def write_faults(path, faults, records):
    lines = [f"sites {len(faults.parent)} {len(records)}"]
    for number, (root, group, members) in enumerate(records):
        lines.append(f"fault {number} {faults.sites[root // 2][0]} {root % 2} {group} {members}")
    path.write_text("\n".join(lines) + "\n")


def self_test(directory):
    """Compiles a few cells and shows that the function checks catch wrong programs and groups."""
    combinational = ["AO21x1_ASAP7_75t_R", "XOR2x2_ASAP7_75t_R", "FAx1_ASAP7_75t_R", "MAJx2_ASAP7_75t_R",
                     "OAI21x1_ASAP7_75t_R"]
    sequential = ["SDFHx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"]
    groups, _ = read_liberty(directory, set(combinational + sequential))
    if sorted(groups) != sorted(combinational + sequential):
        print(f"FAIL: {directory} lacks some of {' '.join(combinational + sequential)}")
        return 1
    unexpected = 0

    # programs: the compiled one must pass, every wrong one must fail
    for master in combinational:
        pins = pin_groups(groups[master])
        problems = []
        cell = cell_type(master, groups[master], problems)
        for output in cell.outputs:
            expression = pins[output]["function"]
            program = cell.programs[output]
            found, known = check_function(master, output, expression, program, cell.inputs)
            print(f"{master} {output} = {expression}")
            print(f"  compiled {' '.join(program)}: {'FAILS ' + found[0] if found else 'passes'}"
                  f"{', hand truth checked' if known else ''}")
            unexpected += bool(found or problems)
            for label, mutant in (("output inverted", program + ["!"]),
                                  ("first input inverted", program[:1] + ["!"] + program[1:])):
                found, _ = check_function(master, output, expression, mutant, cell.inputs)
                hand = [problem for problem in found if "hand truth" in problem]
                print(f"  {label} {' '.join(mutant)}: "
                      + (f"caught, {found[0].split(': ', 1)[1]}" if found else "NOT CAUGHT")
                      + (f"; hand truth {'caught' if hand else 'NOT CAUGHT'}" if known else ""))
                unexpected += not found or (known and not hand)

    # syntax the kit's TT files do not use: xor and spaces for and
    for expression, truth in (("A ^ B * C", lambda v: (v["A"] ^ v["B"]) & v["C"]),
                              ("!(A B) + A ^ !C", lambda v: (1 - (v["A"] & v["B"])) | (v["A"] ^ (1 - v["C"]))),
                              ("(A | B) (!C) & !(!A)", lambda v: (v["A"] | v["B"]) & (1 - v["C"]) & v["A"])):
        names = ["A", "B", "C"]
        program = postfix(parse_expression(expression))
        compiled = program_truth(program, names)
        wanted = sum(truth({name: combination >> index & 1 for index, name in enumerate(names)}) << combination
                     for combination in range(8))
        agrees = compiled == wanted == expression_truth(expression, names)
        print(f"{expression}: {' '.join(program)}: {'passes' if agrees else 'FAILS'}")
        unexpected += not agrees

    # flops and clock gates: the kit's groups must pass, each changed one must fail
    changes = {"SDFHx1_ASAP7_75t_R": ("ff", "next_state", lambda text: "!D"),
               "DFFASRHQNx1_ASAP7_75t_R": ("ff", "clear", lambda text: "!RESETN"),
               "ICGx1_ASAP7_75t_R": ("statetable", "table", lambda text: text.replace("L L L : - : L", "L L L : - : H"))}
    for master in sequential:
        try:
            cell = cell_type(master, groups[master], [])
            print(f"{master}: kind {cell.kind}, inputs {' '.join(cell.inputs)}: passes")
        except Failure as error:
            print(f"{master}: FAILS {error}")
            unexpected += 1
        kind, attribute, change = changes[master]
        child = next(child for child in groups[master].children if child.kind == kind)
        child.attributes[attribute] = change(child.attributes[attribute])
        try:
            cell_type(master, groups[master], [])
            print(f"  {attribute} changed to {child.attributes[attribute][:40]!r}: NOT CAUGHT")
            unexpected += 1
        except Failure as error:
            print(f"  {attribute} changed: caught, {error}")
    print(f"self-test: {'FAIL' if unexpected else 'PASS'} ({unexpected} unexpected results)")
    return 1 if unexpected else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("stil", nargs="?")
    parser.add_argument("out", nargs="?")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--liberty-dir", default=f"{flow_home}/platforms/asap7/lib/NLDM")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    directory = pathlib.Path(options.liberty_dir)
    start = time.time()
    try:
        if options.self_test:
            return self_test(directory)
        if not options.out:
            parser.error("NETLIST, STIL and OUT_DIR are needed")
        netlist = Netlist(options.netlist)
        chains_by_name = read_chains(options.stil)
        read = time.time()
        types, paths = build_types(netlist.masters(), directory)
        liberty = time.time()
        circuit = Circuit(netlist, types)
        chains, off_chain = scan_structure(circuit, chains_by_name)
        order = circuit.order()
        problems = check_links(circuit, chains, order)
        if problems:
            raise Failure(f"{len(problems)} chain links disagree with the STIL:\n  " + "\n  ".join(problems[:10]))
        faults = Faults(circuit)
        faults.collapse()
        tied_values = circuit.propagate(TIED_CONSTANTS, order)
        shift_values = circuit.propagate(SHIFT_CONSTANTS, order)
        records, mixed, overlap, blocked, shift_count = faults.groups(chains, off_chain, tied_values, shift_values)
    except (Failure, ValueError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_circuit(out / "circuit.txt", circuit, paths, chains, off_chain)
    write_faults(out / "faults.txt", faults, records)

    kinds = {}
    for _, cell, _, _ in circuit.cells:
        kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
    groups = {}
    for _, group, members in records:
        count, total = groups.get(group, (0, 0))
        groups[group] = (count + 1, total + members)
    comb = [cell for cell in types.values() if cell.kind == "comb"]
    print(f"circuit {circuit.module}: {len(circuit.cells)} cells, {len(circuit.nets)} nets, {len(types)} types, "
          f"{len(paths)} Liberty files")
    print("cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"functions: {sum(len(cell.outputs) for cell in comb)} outputs of {len(comb)} comb types agree with "
          f"Liberty on every input combination, {sum(cell.hand_checked for cell in comb)} with the hand truth too")
    print(f"chains: {len(chains)} of {sum(len(ids) for _, _, ids, _, _ in chains)} scan cells, links agree with "
          f"the STIL in shift mode, {len(off_chain)} flops off the chains")
    print(f"faults: {len(faults.parent)} uncollapsed, {len(records)} collapsed")
    for group in ("capture", "shift", "tied0", "tied1"):
        count, total = groups.get(group, (0, 0))
        print(f"  {group}: {count} faults for {total}")
    print(f"  shift fan-in: {shift_count} sites, {blocked} pins not followed, {overlap} tied faults counted as shift")
    print(f"  classes of mixed groups: {sum(mixed.values())}"
          + "".join(f", {key} {count}" for key, count in sorted(mixed.items())))
    print(f"time: {time.time() - start:.1f} s (netlist and STIL {read - start:.1f} s, Liberty {liberty - read:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
