#!/usr/bin/env python3
"""Netlist copies with planted stuck-at faults, and the choice of faults that may share a copy.

    plant.py NETLIST FAULTS IDS OUT.v [IDS OUT.v ...]
    plant.py select NETLIST FAULTS CLASSES OUT [--stil STIL] [--seed N] [--per-copy K] [--cone-cap N]
    plant.py group NETLIST FAULTS IDS OUT [--seed N] [--sample N] [--per-proof K] [--cone-cap N]

IDS is a comma-separated list of fault ids or a file whose lines name a fault id
(a bare id, "class ID ...", "proof ID ..." or "status ID ...").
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
sys.path.insert(0, str(ROOT / "flow"))
from netlist import Netlist  # noqa: E402

LIBERTY_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_MASTER = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"^(.*?)(x\d+|xp\d+)[A-Za-z]*$")
TIE_MASTERS = {0: "TIELOx1_ASAP7_75t_R", 1: "TIEHIx1_ASAP7_75t_R"}
TIE_PINS = {0: "L", 1: "H"}
PULSES = 4
X = 2


class Failure(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "comb"
        self.asynchronous = set()

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.M)
PIN_GROUP = re.compile(r"^\s*(pin|bus|pg_pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.M)
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
STATE_FUNCTION = re.compile(r"\bstate_function\s*:\s*\"([^\"]*)\"")
NESTED = re.compile(r"\b\w+\s*\([^()]*\)\s*\{")
CLEAR_PRESET = re.compile(r"\b(?:clear|preset)\s*:\s*\"([^\"]*)\"")


def liberty_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def liberty_files(masters):
    flavors = set()
    paths = []
    for master in masters:
        match = KIT_MASTER.match(master)
        if match:
            flavors.add(FLAVORS[match.group(2)])
        else:
            paths.append(LIBERTY_DIR / f"{master}.lib")
    for flavor in sorted(flavors):
        for path in sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_*_{flavor}_TT_*.lib*")):
            paths.append(path)
    return paths


def read_cells(masters):
    wanted = set(masters)
    cells = {}
    for path in liberty_files(wanted):
        if not path.is_file():
            raise Failure(f"liberty file {path} is missing")
        text = liberty_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL_GROUP.finditer(text)] + [(len(text), None)]
        for (start, name), (end, _) in zip(starts, starts[1:]):
            if name in wanted and name not in cells:
                cells[name] = parse_cell(name, text[start:end])
    missing = sorted(wanted - set(cells))
    if missing:
        raise Failure(f"no liberty cell for {', '.join(missing[:5])}")
    return cells


def parse_cell(name, text):
    cell = Cell(name)
    groups = [(match.start(), match.group(1), match.group(2)) for match in PIN_GROUP.finditer(text)]
    groups.append((len(text), None, None))
    for (start, group, pin), (end, _, _) in zip(groups, groups[1:]):
        if group == "pg_pin":
            continue
        # the attributes usually come before the first nested group, so that part is read first
        body = text[start:end]
        nested = NESTED.search(body, body.find("{") + 1)
        head = body[:nested.start()] if nested else body
        direction = DIRECTION.search(head) or DIRECTION.search(body)
        if direction:
            cell.directions[pin] = direction.group(1)
        if cell.directions.get(pin) == "output":
            function = FUNCTION.search(head) or STATE_FUNCTION.search(head) or FUNCTION.search(body) \
                or STATE_FUNCTION.search(body)
            if function:
                cell.functions[pin] = function.group(1)
    preamble = text[:groups[0][0]] if groups else text
    if re.search(r"\bff\s*\(", text):
        cell.kind = "flop"
        for expression in CLEAR_PRESET.findall(text):
            cell.asynchronous.update(re.findall(r"[A-Za-z_]\w*", expression))
    elif "clock_gating_integrated_cell" in preamble:
        cell.kind = "icg"
    elif re.search(r"\bbus\s*\(", text) or re.search(r"\bmemory\s*\(", text):
        cell.kind = "macro"
    elif not cell.inputs() and cell.functions:
        value = next(iter(cell.functions.values())).strip()
        if value not in ("0", "1"):
            raise Failure(f"cell {name} has no inputs and function {value!r}")
        cell.kind = f"tie{value}"
    return cell


# functions in Kleene logic

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise Failure(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise Failure(f"cannot read function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values.get(node[1], X)
    if kind == "const":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return X if value == X else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else X
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else X
    if X in (left, right):
        return X
    return left ^ right


# the design as a graph of cells and nets

def base_function(master):
    match = KIT_MASTER.match(master)
    if not match:
        return master
    drive = DRIVE.match(match.group(1))
    return drive.group(1) if drive else match.group(1)


class Design:
    def __init__(self, path):
        started = time.time()
        self.netlist = Netlist(path)
        self.cells = read_cells(self.netlist.masters())
        self.names = list(self.netlist.instances)
        self.index = {name: position for position, name in enumerate(self.names)}
        self.inputs = set(self.netlist.inputs)
        self.outputs = set(self.netlist.outputs)
        self.driver = {}
        self.loads = {}
        self.out_nets = []
        for position, name in enumerate(self.names):
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            nets = []
            for pin, connected in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise Failure(f"{name}: pin {pin} is not in the liberty cell {instance.master}")
                for bit, net in enumerate(connected):
                    if direction == "output":
                        if net in self.driver:
                            raise Failure(f"net {net} has two drivers")
                        self.driver[net] = (position, pin, bit)
                        nets.append(net)
                    else:
                        self.loads.setdefault(net, []).append((position, pin))
            self.out_nets.append(nets)
        self.kinds = [self.cells[self.netlist.instances[name].master].kind for name in self.names]
        self.seconds = time.time() - started

    def cell(self, position):
        return self.cells[self.netlist.instances[self.names[position]].master]

    def master(self, position):
        return self.netlist.instances[self.names[position]].master

    def pin_nets(self, position, pin):
        return self.netlist.instances[self.names[position]].pins[pin]

    def site(self, text):
        """(cell, pin, bit) for a cell pin, (None, port, None) for a port."""
        if "/" in text:
            name, pin = text.rsplit("/", 1)
            if name in self.index:
                position = self.index[name]
                bit = None
                match = re.match(r"^(.*)\[(\d+)\]$", pin)
                pins = self.netlist.instances[name].pins
                if pin not in pins and match and match.group(1) in pins:
                    pin, bit = match.group(1), int(match.group(2))
                if pin not in pins:
                    if self.cell(position).directions.get(pin) == "output":
                        return position, pin, None
                    raise Failure(f"site {text}: {name} has no pin {pin}")
                nets = pins[pin]
                if bit is None:
                    if len(nets) != 1:
                        raise Failure(f"site {text}: pin {pin} has {len(nets)} bits")
                    bit = 0
                else:
                    if bit >= len(nets):
                        raise Failure(f"site {text}: pin {pin} has only {len(nets)} bits")
                    bit = len(nets) - 1 - bit
                return position, pin, bit
        if text in self.inputs or text in self.outputs:
            return None, text, None
        raise Failure(f"site {text} is neither a cell pin nor a port")

    def direction(self, position, pin):
        return self.cell(position).directions[pin]


# fault list and id lists

def read_faults(path):
    faults = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        fields = line.split()
        if not fields or fields[0] == "sites":
            continue
        if fields[0] != "fault" or len(fields) != 6:
            raise Failure(f"{path} line {number}: cannot read {line!r}")
        identifier = int(fields[1])
        if fields[3] not in ("0", "1"):
            raise Failure(f"{path} line {number}: stuck value {fields[3]!r}")
        faults[identifier] = {"site": fields[2], "value": int(fields[3]), "group": fields[4]}
    if not faults:
        raise Failure(f"{path} lists no fault")
    return faults


def read_ids(text, claim=None):
    """Fault ids of a comma-separated list or a file. With a claim, lines of the class, proof and
    status files count only where their third word is that claim."""
    if re.fullmatch(r"\d+(,\d+)*", text):
        return [int(item) for item in text.split(",")]
    identifiers = []
    for number, line in enumerate(pathlib.Path(text).read_text().splitlines(), start=1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0].isdigit():
            identifiers.append(int(fields[0]))
        elif fields[0] in ("class", "proof", "status") and len(fields) > 2 and fields[1].isdigit():
            if claim is None or fields[2] == claim:
                identifiers.append(int(fields[1]))
        else:
            raise Failure(f"{text} line {number}: no fault id in {line!r}")
    return identifiers


# writing the planted copy

def escaped(design, net):
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in design.netlist.widths:
        base = match.group(1)
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", base):
            base = "\\" + base + " "
        return f"{base}[{match.group(2)}]"
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return "\\" + net + " "


def pin_text(design, pin, nets, bus):
    written = [escaped(design, net) for net in nets]
    if bus:
        return f".{pin}({{{', '.join(written)}}})"
    return f".{pin}({written[0]})"


def replace_pin(statement, pin, text, name):
    match = re.search(r"\.%s\s*\(" % re.escape(pin), statement)
    if not match:
        raise Failure(f"pin {pin} of {name} not found in its statement")
    depth = 1
    position = match.end()
    while depth:
        if position >= len(statement):
            raise Failure(f"pin {pin} of {name} is not closed")
        if statement[position] == "(":
            depth += 1
        elif statement[position] == ")":
            depth -= 1
        position += 1
    if re.search(r"\.%s\s*\(" % re.escape(pin), statement[position:]):
        raise Failure(f"pin {pin} of {name} appears twice")
    return statement[:match.start()] + text + statement[position:]


class Plan:
    """Pin reconnections, tie cells and wires that plant a set of faults."""

    def __init__(self, design):
        self.design = design
        self.pins = {}
        self.ties = []
        self.wires = []
        self.taken = set(design.netlist.instances) | set(design.loads) | set(design.driver)
        self.shared = {}
        self.expected = []

    def fresh(self, stem):
        count = 0
        while f"{stem}_{count}" in self.taken:
            count += 1
        name = f"{stem}_{count}"
        self.taken.add(name)
        return name

    def constant(self, value):
        if value not in self.shared:
            net = self.fresh(f"plant_{'one' if value else 'zero'}")
            self.wires.append(net)
            self.ties.append((self.fresh(f"plant_tie{value}"), value, net))
            self.shared[value] = net
        return self.shared[value]

    def drive(self, net, value):
        self.ties.append((self.fresh(f"plant_stuck{value}"), value, net))

    def connect(self, position, pin, bit, net):
        nets = self.pins.setdefault((position, pin), list(self.design.pin_nets(position, pin)))
        nets[bit] = net

    def plant(self, identifier, fault):
        design = self.design
        position, pin, bit = design.site(fault["site"])
        value = fault["value"]
        if position is not None and design.direction(position, pin) == "input":
            self.connect(position, pin, bit, self.constant(value))
            self.expected.append(("pin", identifier, position, pin, bit, value))
        elif position is not None and bit is None:
            print(f"fault {identifier}: output {fault['site']} is unconnected, nothing to plant")
        elif position is not None:
            net = design.pin_nets(position, pin)[bit]
            opened = self.fresh("plant_open")
            self.wires.append(opened)
            self.connect(position, pin, bit, opened)
            self.drive(net, value)
            self.expected.append(("net", identifier, net, value, opened))
        elif pin in design.inputs:
            loads = design.loads.get(pin, [])
            if not loads:
                print(f"fault {identifier}: input port {pin} has no load, nothing to plant")
            for load, load_pin in loads:
                nets = design.pin_nets(load, load_pin)
                for load_bit, net in enumerate(nets):
                    if net == pin:
                        self.connect(load, load_pin, load_bit, self.constant(value))
            self.expected.append(("input", identifier, pin, value))
        else:
            opened = self.fresh("plant_open")
            self.wires.append(opened)
            if pin in design.driver:
                driver, driver_pin, driver_bit = design.driver[pin]
                self.connect(driver, driver_pin, driver_bit, opened)
            elif pin in design.inputs:
                raise Failure(f"fault {identifier}: output port {pin} is an input port too")
            for load, load_pin in design.loads.get(pin, []):
                for load_bit, net in enumerate(design.pin_nets(load, load_pin)):
                    if net == pin:
                        self.connect(load, load_pin, load_bit, opened)
            self.drive(pin, value)
            self.expected.append(("output", identifier, pin, value, opened))

    def text(self):
        design = self.design
        netlist = design.netlist
        edits = {}
        for (position, pin), nets in self.pins.items():
            name = design.names[position]
            statement = edits.get(name, netlist.statement(name))
            bus = len(design.pin_nets(position, pin)) > 1
            edits[name] = replace_pin(statement, pin, pin_text(design, pin, nets, bus), name)
        text = netlist.text
        for name in sorted(edits, key=lambda item: netlist.instances[item].start, reverse=True):
            instance = netlist.instances[name]
            text = text[:instance.start] + edits[name] + text[instance.end:]
        added = [f" wire {escaped(design, net)};\n" for net in self.wires]
        for name, value, net in self.ties:
            added.append(f" {TIE_MASTERS[value]} {name} (.{TIE_PINS[value]}({escaped(design, net)}));\n")
        first = min(instance.start for instance in netlist.instances.values())
        line_start = text.rfind("\n", 0, first) + 1
        return text[:line_start] + "".join(added) + text[line_start:]


def verify(design, plan, path):
    """Reads the copy back and holds every pin, and every planted site, to the plan."""
    copy = Netlist(path)
    original = design.netlist
    ties = {name: value for name, value, _ in plan.ties}
    if set(copy.instances) != set(original.instances) | set(ties):
        raise Failure(f"{path}: the instances are not those of the netlist and the added tie cells")
    if copy.inputs != original.inputs or copy.outputs != original.outputs:
        raise Failure(f"{path}: the ports changed")
    for position, name in enumerate(design.names):
        before = original.instances[name]
        after = copy.instances[name]
        if after.master != before.master or set(after.pins) != set(before.pins):
            raise Failure(f"{path}: instance {name} changed its master or pins")
        for pin, nets in before.pins.items():
            wanted = plan.pins.get((position, pin), nets)
            if after.pins[pin] != wanted:
                raise Failure(f"{path}: {name}.{pin} is {after.pins[pin]}, the plan gives {wanted}")

    drivers = {}
    for name, instance in copy.instances.items():
        if name in ties:
            if instance.master != TIE_MASTERS[ties[name]]:
                raise Failure(f"{path}: tie cell {name} is a {instance.master}")
            for net in instance.pins[TIE_PINS[ties[name]]]:
                drivers.setdefault(net, []).append(("tie", ties[name]))
            continue
        cell = design.cells[instance.master]
        for pin, nets in instance.pins.items():
            if cell.directions[pin] == "output":
                for net in nets:
                    drivers.setdefault(net, []).append((name, pin))

    def held(net, value, identifier):
        if drivers.get(net) != [("tie", value)]:
            raise Failure(f"{path}: fault {identifier} reads net {net}, driven by {drivers.get(net)} "
                          f"and not by one tie cell at {value}")

    for item in plan.expected:
        kind, identifier = item[0], item[1]
        if kind == "pin":
            _, _, position, pin, bit, value = item
            held(copy.instances[design.names[position]].pins[pin][bit], value, identifier)
        elif kind == "net":
            _, _, net, value, opened = item
            held(net, value, identifier)
            if len(copy.loads.get(opened, [])) != 1:
                raise Failure(f"{path}: fault {identifier}: the opened net {opened} has "
                              f"{len(copy.loads.get(opened, []))} pins, not the driver alone")
        elif kind == "input":
            _, _, port, value = item
            if copy.loads.get(port):
                raise Failure(f"{path}: fault {identifier}: {copy.loads[port][0]} still reads the port {port}")
            for load, load_pin in design.loads.get(port, []):
                nets = copy.instances[design.names[load]].pins[load_pin]
                for bit, net in enumerate(design.pin_nets(load, load_pin)):
                    if net == port:
                        held(nets[bit], value, identifier)
        else:
            _, _, port, value, opened = item
            held(port, value, identifier)
            if len(copy.loads.get(port, [])) != 1:
                raise Failure(f"{path}: fault {identifier}: the port {port} has pins other than its tie cell")
    return copy


# fan-out cones

class Cone:
    def __init__(self, cells, ports, opened):
        self.cells = cells
        self.ports = ports
        self.open = opened
        self.chains = set()


def cone(design, fault, cap, pulses=PULSES, macros=True):
    """Cells and output ports that the fault can reach in the given number of capture pulses.

    A flop reached at any input but a clear or preset passes the fault on at the next pulse.
    The netlist simulation keeps the memory words and the read data from one pattern to the
    next, so with macros a macro reached at any pulse passes the fault on from the first pulse
    of a later pattern. Without, macros end the cone as flops do."""
    position, pin, bit = design.site(fault["site"])
    macro_seeds = set()
    while True:
        found = spread(design, position, pin, bit, macro_seeds, cap, pulses)
        reached = {cell for cell in found.cells if design.kinds[cell] == "macro"} if macros else set()
        if found.open or reached <= macro_seeds:
            return found
        macro_seeds |= reached


def spread(design, position, pin, bit, macro_seeds, cap, pulses):
    cells = set(macro_seeds)
    ports = set()
    seen = set()
    expanded = set(macro_seeds)
    stack = [net for macro in sorted(macro_seeds) for net in design.out_nets[macro]]
    later = []

    def reach(cell, load_pin):
        cells.add(cell)
        if cell in expanded:
            return
        kind = design.kinds[cell]
        if kind in ("comb", "icg") or (kind == "flop" and load_pin in design.cell(cell).asynchronous):
            expanded.add(cell)
            stack.extend(design.out_nets[cell])
        elif kind == "flop":
            later.append(cell)

    if position is None:
        if pin in design.outputs and pin not in design.inputs:
            ports.add(pin)
        else:
            stack.append(pin)
    elif design.direction(position, pin) == "input":
        reach(position, pin)
    else:
        cells.add(position)
        if bit is not None:
            stack.append(design.pin_nets(position, pin)[bit])

    for pulse in range(pulses):
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in design.outputs:
                ports.add(net)
            for load, load_pin in design.loads.get(net, ()):
                reach(load, load_pin)
            if len(cells) > cap:
                return Cone(cells, ports, True)
        if pulse + 1 < pulses:
            for cell in later:
                if cell not in expanded:
                    expanded.add(cell)
                    stack.extend(design.out_nets[cell])
        later = []
    return Cone(cells, ports, False)


def clock_cells(design):
    cells = set()
    stack = ["clk"]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, _ in design.loads.get(net, ()):
            if design.kinds[load] in ("comb", "icg") and load not in cells:
                cells.add(load)
                stack.extend(design.out_nets[load])
    return cells


class Constants:
    """Three-valued constants of the tie cells, and of test_mode = 1 when asked."""

    def __init__(self, design, test_mode):
        self.design = design
        self.trees = {}
        self.values = {}
        stack = []
        for position, kind in enumerate(design.kinds):
            if kind in ("tie0", "tie1"):
                for net in design.out_nets[position]:
                    self.values[net] = int(kind[3])
                    stack.append(net)
        if test_mode:
            self.values["test_mode"] = 1
            stack.append("test_mode")
        while stack:
            net = stack.pop()
            for load, _ in design.loads.get(net, ()):
                if design.kinds[load] not in ("comb", "icg"):
                    continue
                for output, value in self.outputs(load, {}).items():
                    if value != X and output not in self.values:
                        self.values[output] = value
                        stack.append(output)

    def tree(self, position, pin):
        master = self.design.master(position)
        if (master, pin) not in self.trees:
            cell = self.design.cell(position)
            if cell.kind == "icg":
                text = "CLK & (ENA | SE)"
            else:
                text = cell.functions.get(pin)
                if text is None:
                    raise Failure(f"cell {master} has no function for {pin}")
            self.trees[master, pin] = parse_function(text)
        return self.trees[master, pin]

    def outputs(self, position, forced):
        design = self.design
        instance = design.netlist.instances[design.names[position]]
        cell = design.cell(position)
        values = {}
        for pin in cell.inputs():
            if pin in instance.pins:
                values[pin] = forced.get(pin, self.values.get(instance.pins[pin][0], X))
        result = {}
        for pin in cell.outputs():
            if pin in instance.pins:
                result[instance.pins[pin][0]] = evaluate(self.tree(position, pin), values)
        return result

    def blocked(self, position, pin):
        """True when the input pin cannot change any output of its cell under these constants."""
        if self.design.kinds[position] not in ("comb", "icg"):
            return False
        low = self.outputs(position, {pin: 0})
        high = self.outputs(position, {pin: 1})
        return all(low[net] == high[net] != X for net in low)


def site_net(design, fault):
    position, pin, bit = design.site(fault["site"])
    if position is None:
        return pin
    if bit is None:
        return None
    return design.pin_nets(position, pin)[bit]


class Categories:
    def __init__(self, design):
        self.design = design
        self.clock = clock_cells(design)
        self.ties = Constants(design, False)
        self.test = Constants(design, True)

    def of(self, fault):
        design = self.design
        position, pin, bit = design.site(fault["site"])
        found = []
        if position is None:
            found.append("output port" if pin in design.outputs else "input port")
        else:
            base = base_function(design.master(position))
            kind = design.kinds[position]
            if kind == "macro":
                found.append(f"{base} {design.direction(position, pin)} pin")
            elif position in self.clock:
                found.append(f"{base} in the clock tree")
            else:
                found.append(base)
        net = site_net(design, fault)
        held = net in self.test.values and net not in self.ties.values
        if not held and position is not None and design.direction(position, pin) == "input":
            held = self.test.blocked(position, pin) and not self.ties.blocked(position, pin)
        if held:
            found.append("held by test_mode")
        return found


def scan_chains(design, stil):
    from stil_view import read_chains
    chains = {}
    for number, (name, chain) in enumerate(read_chains(stil).items()):
        for cell, _ in chain["cells"]:
            if cell not in design.index:
                raise Failure(f"{stil}: scan cell {cell} of chain {name} is not in the netlist")
            chains[design.index[cell]] = number
        chains[chain["scan_out"]] = number
    return chains


def chains_of(cone, chains, count):
    if cone.open:
        return set(range(count))
    found = {chains[cell] for cell in cone.cells if cell in chains}
    found |= {chains[port] for port in cone.ports if port in chains}
    return found


# choosing the faults of each copy

class Copy:
    def __init__(self, kind):
        self.kind = kind
        self.faults = []
        self.cells = set()
        self.ports = set()
        self.chains = set()
        self.open = False

    def fits(self, kind, found, size):
        if self.kind != kind or self.open or found.open or len(self.faults) >= size:
            return False
        if not self.cells.isdisjoint(found.cells) or not self.ports.isdisjoint(found.ports):
            return False
        return kind != "shift" or self.chains.isdisjoint(found.chains)

    def add(self, identifier, found):
        self.faults.append(identifier)
        self.cells |= found.cells
        self.ports |= found.ports
        self.chains |= found.chains
        self.open = self.open or found.open


def read_classes(path, faults):
    classes = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "class" or len(fields) < 3 or not fields[1].isdigit():
            raise Failure(f"{path} line {number}: cannot read {line!r}")
        identifier = int(fields[1])
        if identifier not in faults:
            raise Failure(f"{path} line {number}: fault {identifier} is not in the fault list")
        if fields[2] not in ("capture", "chain", "tied", "redundant", "undetected"):
            raise Failure(f"{path} line {number}: unknown class {fields[2]!r}")
        classes[identifier] = fields[2]
    if not classes:
        raise Failure(f"{path} lists no fault")
    return classes


def select_main(arguments):
    parser = argparse.ArgumentParser(prog="plant.py select")
    parser.add_argument("netlist")
    parser.add_argument("faults")
    parser.add_argument("classes")
    parser.add_argument("out")
    parser.add_argument("--stil", default=str(ROOT / "build/flow/views/sge.stil"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--per-copy", type=int, default=8)
    parser.add_argument("--samples", type=int, default=12)
    parser.add_argument("--fill-tries", type=int, default=30)
    parser.add_argument("--cone-cap", type=int, default=20000)
    options = parser.parse_args(arguments)
    started = time.time()
    design = Design(options.netlist)
    faults = read_faults(options.faults)
    classes = read_classes(options.classes, faults)
    chains = scan_chains(design, options.stil)
    chain_count = len(set(chains.values()))
    categories = Categories(design)
    rng = random.Random(options.seed)

    needs = {}
    kinds = {}
    for identifier in sorted(classes):
        fault = faults[identifier]
        kinds[identifier] = "shift" if fault["group"] == "shift" else "capture"
        for need in [("class", classes[identifier])] + [("type", name) for name in categories.of(fault)]:
            needs.setdefault(need, []).append(identifier)
    present = set()
    for identifier in classes:
        position, _, _ = design.site(faults[identifier]["site"])
        if position is not None:
            present.add(base_function(design.master(position)))
    missing = sorted({base_function(master) for master in design.netlist.masters()} - present)

    cones = {}

    def cone_of(identifier):
        if identifier not in cones:
            found = cone(design, faults[identifier], options.cone_cap)
            found.chains = chains_of(found, chains, chain_count)
            cones[identifier] = found
        return cones[identifier]

    copies = []
    chosen = {}

    def place(identifier, open_new):
        found = cone_of(identifier)
        for number, copy in enumerate(copies):
            if copy.fits(kinds[identifier], found, options.per_copy):
                copy.add(identifier, found)
                chosen[identifier] = number
                return True
        if open_new:
            copy = Copy(kinds[identifier])
            copy.add(identifier, found)
            copies.append(copy)
            chosen[identifier] = len(copies) - 1
            return True
        return False

    order = sorted(needs)
    rng.shuffle(order)
    covered = {}
    for need in order:
        if need in covered:
            continue
        pool = [identifier for identifier in needs[need] if identifier not in chosen]
        if not pool:
            covered[need] = next(identifier for identifier in needs[need] if identifier in chosen)
            continue
        rng.shuffle(pool)
        sample = sorted(pool[:options.samples], key=lambda identifier: (len(cone_of(identifier).cells),
                                                                          identifier))
        if not any(place(identifier, False) for identifier in sample):
            place(sample[0], True)
        for identifier in sample:
            if identifier in chosen:
                fault = faults[identifier]
                for other in [("class", classes[identifier])] + [("type", name) for name in categories.of(fault)]:
                    covered.setdefault(other, identifier)
                break

    spare = [identifier for identifier in sorted(classes) if identifier not in chosen]
    rng.shuffle(spare)
    for copy in copies:
        tries = 0
        while spare and tries < options.fill_tries and not copy.open and len(copy.faults) < options.per_copy:
            identifier = spare.pop()
            tries += 1
            found = cone_of(identifier)
            if copy.fits(kinds[identifier], found, options.per_copy):
                copy.add(identifier, found)
                chosen[identifier] = copies.index(copy)

    lines = [f"copy {number} {' '.join(str(identifier) for identifier in copy.faults)}"
             for number, copy in enumerate(copies)]
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    for kind, name in sorted(covered):
        identifier = covered[kind, name]
        print(f"cover {kind} {name.replace(' ', '_')} fault {identifier} copy {chosen[identifier]}")
    for name in missing:
        print(f"absent type {name}: no candidate fault on it")
    opened = sum(1 for copy in copies if copy.open)
    print(f"{options.out}: {len(copies)} copies, {len(chosen)} faults, {len(covered)} of {len(needs)} needs covered, "
          f"{opened} copies hold one fault whose cone passed {options.cone_cap} cells, "
          f"{len(cones)} cones in {time.time() - started:.1f} s")
    return 0


def group_main(arguments):
    parser = argparse.ArgumentParser(prog="plant.py group")
    parser.add_argument("netlist")
    parser.add_argument("faults")
    parser.add_argument("ids")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sample", type=int, default=0)
    parser.add_argument("--per-proof", type=int, default=4)
    parser.add_argument("--cone-cap", type=int, default=20000)
    parser.add_argument("--claim")
    options = parser.parse_args(arguments)
    design = Design(options.netlist)
    faults = read_faults(options.faults)
    identifiers = sorted(set(read_ids(options.ids, options.claim)))
    if not identifiers:
        raise Failure(f"{options.ids} names no fault" + (f" claimed {options.claim}" if options.claim else ""))
    for identifier in identifiers:
        if identifier not in faults:
            raise Failure(f"fault {identifier} is not in {options.faults}")
    rng = random.Random(options.seed)
    if 0 < options.sample < len(identifiers):
        identifiers = sorted(rng.sample(identifiers, options.sample))
    batches = []
    for identifier in identifiers:
        found = cone(design, faults[identifier], options.cone_cap, pulses=1, macros=False)
        for batch in batches:
            if batch.fits("proof", found, options.per_proof):
                batch.add(identifier, found)
                break
        else:
            batch = Copy("proof")
            batch.add(identifier, found)
            batches.append(batch)
    lines = [f"batch {number} {' '.join(str(identifier) for identifier in batch.faults)}"
             for number, batch in enumerate(batches)]
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"{options.out}: {len(identifiers)} faults in {len(batches)} batches")
    return 0


def plant_main(arguments):
    parser = argparse.ArgumentParser(prog="plant.py")
    parser.add_argument("netlist")
    parser.add_argument("faults")
    parser.add_argument("copies", nargs="+", metavar="IDS OUT.v")
    options = parser.parse_args(arguments)
    if len(options.copies) % 2:
        raise Failure("every list of fault ids needs its output file")
    design = Design(options.netlist)
    faults = read_faults(options.faults)
    for ids, out in zip(options.copies[0::2], options.copies[1::2]):
        started = time.time()
        identifiers = read_ids(ids)
        if not identifiers:
            raise Failure(f"no fault to plant in {out}")
        sites = set()
        plan = Plan(design)
        for identifier in identifiers:
            if identifier not in faults:
                raise Failure(f"fault {identifier} is not in {options.faults}")
            fault = faults[identifier]
            if fault["site"] in sites:
                raise Failure(f"fault {identifier}: site {fault['site']} is planted twice")
            sites.add(fault["site"])
            plan.plant(identifier, fault)
        pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(out).write_text(plan.text())
        verify(design, plan, out)
        for identifier in identifiers:
            fault = faults[identifier]
            print(f"planted {identifier} {fault['site']} stuck-at {fault['value']}")
        print(f"{out}: {len(identifiers)} faults, {len(plan.ties)} tie cells added, "
              f"read back and checked in {time.time() - started:.1f} s")
    return 0


def main():
    commands = {"select": select_main, "group": group_main}
    if len(sys.argv) > 1 and sys.argv[1] in commands:
        return commands[sys.argv[1]](sys.argv[2:])
    return plant_main(sys.argv[1:])


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"plant: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)
