#!/usr/bin/env python3
"""Finds the registers that a resynthesized netlist changes, and writes their fan-in cones.

    eco_cones.py OLD_NETLIST NEW_NETLIST LIBERTY_DIR PATCH_TCL [--layout NETLIST] [--report FILE]

Both netlists come from the same synthesis script. Their gate names differ, but register,
macro and port names match. Every net gets a random signature over the outputs of the
registers, latches, clock gates and macros and over the input ports, which take the same
values in both netlists by name. A register, clock gate or macro input, or an output port,
whose signature differs is changed. So is every register of the new netlist alone. The cones
of the changed inputs, copied from the new netlist down to those outputs and ports, go to
PATCH_TCL as calls of the layout eco's procedures. With --layout, the netlist of the layout
that the patch goes into, a net of a cone whose signature a net of the layout has is taken
from there, and its logic is not copied.
"""

import argparse
import gzip
import hashlib
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "netlist"))
from netlist import Netlist  # noqa: E402

LIBRARY_GLOBS = ["asap7sc7p5t_*_SS_nldm_*.lib*", "fakeram_*.lib"]
SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    """Cell name to its pins, functions and kind."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        closing = matching_braces(text)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            body = text[match.end():closing[match.end() - 1]]
            body_closing = matching_braces(body)
            cell = Cell(name)
            if name.startswith("fakeram"):
                cell.sequential = True
            for line in body.splitlines():
                if SEQUENTIAL.match(line):
                    cell.sequential = True
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M):
                pin_body = body[pin.end():body_closing[pin.end() - 1]]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin_body, re.M)
                if re.search(r"^\s*clock\s*:\s*true", pin_body, re.M):
                    cell.clocks.add(pin.group(1))
                if direction and direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                elif direction:
                    cell.inputs.append(pin.group(1))
            for bus in re.finditer(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                bus_body = body[bus.end():body_closing[bus.end() - 1]]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
                bits = bus_width(text, width.group(1)) if width else 0
                for index in range(bits):
                    pin = f"{bus.group(1)}[{index}]"
                    if direction and direction.group(1) == "output":
                        cell.outputs[pin] = None
                    else:
                        cell.inputs.append(pin)
            for output, function in cell.outputs.items():
                if function is None or re.search(r"\bI[QN]+\b|\bIQ\b", function):
                    cell.sequential = True
            cells.setdefault(name, cell)
    return cells


def bus_width(text, type_name):
    match = re.search(r"type\s*\(\s*\"?" + re.escape(type_name) + r"\"?\s*\)\s*\{([^}]*)\}", text)
    if not match:
        return 0
    width = re.search(r"bit_width\s*:\s*(\d+)", match.group(1))
    return int(width.group(1)) if width else 0


def matching_braces(text):
    """The position of each opening brace's closing brace."""
    closing = {}
    stack = []
    for match in re.finditer(r"[{}]", text):
        if match.group(0) == "{":
            stack.append(match.start())
        elif stack:
            closing[stack.pop()] = match.start()
        else:
            raise ValueError("unbalanced braces in a Liberty file")
    return closing


def compile_function(function, pins):
    """A Liberty function as a Python expression over the signatures of the pins."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()&*|+^]", function)
    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or previous == "'" or
                                                       re.match(r"[A-Za-z_01]", previous)):
            output.append("&")
        if token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "!":
            output.append("~")
        elif token == "'":
            raise ValueError(f"postfix negation in {function!r} is not read")
        elif token in ("(", ")"):
            output.append(token)
        elif token == "1":
            output.append("mask")
        elif token == "0":
            output.append("0")
        else:
            if token not in pins:
                raise ValueError(f"function {function!r} names {token}, which is no input")
            output.append(f"v[{pins.index(token)}]")
        previous = token
    return eval("lambda v, mask: (" + " ".join(output) + ") & mask")


class Signatures:
    def __init__(self, netlist, cells, width):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.width = width
        self.driver = {}
        self.values = {}
        self.functions = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise ValueError(f"{netlist.path}: no Liberty cell {instance.master}")
            for pin, nets in instance.pins.items():
                if pin in cell.outputs:
                    for net in nets:
                        if net in self.driver:
                            raise ValueError(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (instance.name, pin)

    def leaf(self, key):
        digest = hashlib.sha256(repr(key).encode()).digest()
        value = 0
        counter = 0
        while value.bit_length() < self.width:
            value = (value << 256) | int.from_bytes(hashlib.sha256(digest + bytes([counter])).digest(), "big")
            counter += 1
        return value & self.mask

    def is_leaf_driver(self, net):
        if net not in self.driver:
            return True
        name, pin = self.driver[net]
        return self.cells[self.netlist.instances[name].master].sequential

    def leaf_key(self, net):
        if net in self.driver:
            return ("pin",) + self.driver[net]
        if net in self.netlist.inputs:
            return ("port", net)
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        return ("undriven", net)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.is_leaf_driver(current):
                key = self.leaf_key(current)
                if key[0] == "constant":
                    self.values[current] = self.mask if current == "1'b1" else 0
                elif key[0] == "undriven":
                    self.values[current] = 0
                else:
                    self.values[current] = self.leaf(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            inputs = [instance.pins.get(input_pin, ["1'b0"])[0] for input_pin in cell.inputs]
            missing = [input_net for input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 * len(self.netlist.instances):
                    raise ValueError(f"{self.netlist.path}: a combinational loop through {name}")
                continue
            key = (instance.master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell.outputs[pin], cell.inputs)
            self.values[current] = self.functions[key]([self.values[input_net] for input_net in inputs], self.mask)
            stack.pop()
        return self.values[net]

    def through(self, net):
        """The net behind any chain of buffers."""
        while not self.is_leaf_driver(net):
            name, pin = self.driver[net]
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            if len(cell.inputs) != 1 or cell.outputs.get(pin, "").strip("() ") != cell.inputs[0]:
                break
            net = instance.pins[cell.inputs[0]][0]
        return net

    def cone(self, net, stops=None):
        """The combinational instances behind a net, from its leaves up, stopping at the nets of stops."""
        stops = stops or {}
        seen = set()
        order = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            current = self.through(current)
            if self.is_leaf_driver(current) or current in stops:
                continue
            name, _ = self.driver[current]
            if expanded:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((current, True))
            instance = self.netlist.instances[name]
            for input_pin in self.cells[instance.master].inputs:
                for input_net in instance.pins.get(input_pin, []):
                    stack.append((input_net, False))
        return order


def compare_points(old, new, old_signatures, new_signatures, cells):
    """Register, clock gate and macro inputs and output ports, as (kind, name, pin, new net)."""
    changed = []
    added = []
    for name, instance in new.instances.items():
        cell = cells[instance.master]
        if not cell.sequential:
            continue
        if name not in old.instances:
            added.append(name)
            continue
        old_instance = old.instances[name]
        for pin in cell.inputs:
            new_nets = instance.pins.get(pin, [])
            old_nets = old_instance.pins.get(pin, [])
            if not new_nets and not old_nets:
                continue
            new_value = new_signatures.value(new_nets[0]) if new_nets else 0
            old_value = old_signatures.value(old_nets[0]) if old_nets else 0
            if new_value != old_value:
                changed.append(("pin", name, pin, new_nets[0] if new_nets else None))
    removed = [name for name, instance in old.instances.items()
               if cells[instance.master].sequential and name not in new.instances]
    for port in new.outputs:
        if port not in old.outputs:
            raise ValueError(f"output {port} is new")
        if new_signatures.value(port) != old_signatures.value(port):
            changed.append(("port", port, None, port))
    return changed, added, removed


def tcl_word(text):
    return "{" + text + "}"


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty_dir")
    parser.add_argument("patch")
    parser.add_argument("--report")
    parser.add_argument("--layout")
    parser.add_argument("--width", type=int, default=2048)
    options = parser.parse_args(arguments)

    paths = []
    for pattern in LIBRARY_GLOBS:
        paths.extend(sorted(pathlib.Path(options.liberty_dir).glob(pattern)))
    cells = read_liberty(paths)
    old = Netlist(options.old)
    new = Netlist(options.new)
    old_signatures = Signatures(old, cells, options.width)
    new_signatures = Signatures(new, cells, options.width)

    changed, added, removed = compare_points(old, new, old_signatures, new_signatures, cells)
    lines = []
    lines.append(f"old netlist {options.old}: {len(old.instances)} cells")
    lines.append(f"new netlist {options.new}: {len(new.instances)} cells")
    lines.append(f"signatures of {options.width} random bits over register outputs and input ports")
    if removed:
        lines.append("FAIL: registers of the old netlist that the new one lacks: " + ", ".join(sorted(removed)))
    for kind, name, pin, _ in changed:
        if kind == "port":
            lines.append(f"FAIL: output {name} changes, which a patch of register cones cannot give")
    for kind, name, pin, _ in changed:
        if kind == "pin":
            cell = cells[new.instances[name].master]
            if pin in cell.clocks or cells[new.instances[name].master].name.startswith("fakeram"):
                lines.append(f"FAIL: {name}/{pin} changes, a clock or macro pin that this patch does not rewire")
    failed = any(line.startswith("FAIL") for line in lines)

    # the cones: every changed input, and every input of a new register but its clock
    roots = []
    for kind, name, pin, net in changed:
        if kind == "pin":
            roots.append((name, pin, net))
    for name in sorted(added):
        instance = new.instances[name]
        cell = cells[instance.master]
        for pin in cell.inputs:
            if pin in cell.clocks:
                continue
            roots.append((name, pin, instance.pins[pin][0]))
    # a net of a cone whose signature a net of the layout has already exists there, and the cone
    # stops at it instead of copying its logic again
    layout = Netlist(options.layout) if options.layout else None
    layout_signatures = Signatures(layout, cells, options.width) if layout else None
    old_nets = {}
    for name, instance in (layout.instances.items() if layout else ()):
        cell = cells[instance.master]
        if cell.sequential:
            continue
        is_buffer = len(cell.inputs) == 1 and all((function or "").strip("() ") == cell.inputs[0]
                                                  for function in cell.outputs.values())
        for pin in cell.outputs:
            for net in instance.pins.get(pin, []):
                value = layout_signatures.value(net)
                if value in (0, layout_signatures.mask):
                    continue
                old_nets.setdefault(value, []).append((is_buffer, net))
    stops = {}
    for _, _, net in roots:
        for cell_name in new_signatures.cone(net):
            for pin in cells[new.instances[cell_name].master].outputs:
                for output in new.instances[cell_name].pins.get(pin, []):
                    value = new_signatures.value(output)
                    if value in old_nets:
                        stops[output] = [net for _, net in sorted(old_nets[value])]
    for _, _, net in roots:
        stops.pop(new_signatures.through(net), None)
    cone_cells = []
    for _, _, net in roots:
        for cell_name in new_signatures.cone(net, stops):
            if cell_name not in cone_cells:
                cone_cells.append(cell_name)

    def reference(net):
        net = new_signatures.through(net)
        if net in stops:
            return f"existing {tcl_word(' '.join(tcl_word(name) for name in stops[net]))}"
        if not new_signatures.is_leaf_driver(net):
            return f"net {tcl_word(net)}"
        key = new_signatures.leaf_key(net)
        if key[0] == "pin":
            return f"pin {tcl_word(key[1])} {key[2]}"
        if key[0] == "port":
            return f"port {tcl_word(key[1])}"
        if key[0] == "constant":
            return f"constant {key[1][-1]}"
        raise ValueError(f"net {net} in a cone has no driver")

    patch = ["# written by flow/eco_cones.py from", f"# {options.old}", f"# {options.new}", ""]
    for name in sorted(added):
        instance = new.instances[name]
        cell = cells[instance.master]
        clock_pins = [pin for pin in cell.inputs if pin in cell.clocks]
        clock_nets = [instance.pins[pin][0] for pin in clock_pins]
        clock_source = [new_signatures.leaf_key(net) for net in clock_nets]
        lines.append(f"new register {name} ({instance.master}), clocked from {clock_source}")
        patch.append(f"eco_add_register {tcl_word(name)} {instance.master} {tcl_word(' '.join(clock_pins))}"
                     f" {tcl_word(' '.join(clock_nets))}")
    for name in cone_cells:
        instance = new.instances[name]
        cell = cells[instance.master]
        connections = []
        for pin in cell.inputs:
            connections.append(f"{pin} {tcl_word(reference(instance.pins[pin][0]))}")
        for pin in cell.outputs:
            if pin in instance.pins:
                connections.append(f"{pin} {tcl_word('net ' + tcl_word(instance.pins[pin][0]))}")
        patch.append(f"eco_add_cell {tcl_word(name)} {instance.master} {tcl_word(' '.join(connections))}")
    for name, pin, net in roots:
        patch.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(reference(net))}")
        lines.append(f"changed input {name}/{pin}: cone of {len(new_signatures.cone(net))} cells, "
                     f"{len(new_signatures.cone(net, stops))} of them new")
    used = sorted({stops[net][0] for net in stops if net in
                   {new_signatures.through(pin_net) for name in cone_cells
                    for pin_net in [n for nets in new.instances[name].pins.values() for n in nets]} |
                   {new_signatures.through(net) for _, _, net in roots}})
    lines.append(f"signals of the layout that the cones reuse: {len(used)}")
    for net in used:
        copies = next(len(names) for names in stops.values() if names[0] == net)
        lines.append(f"  {net}, from {'/'.join(layout_signatures.driver[net])}, {copies} nets in all")
    lines.append(f"cone cells to copy: {len(cone_cells)}")
    masters = {}
    for name in cone_cells:
        masters[new.instances[name].master] = masters.get(new.instances[name].master, 0) + 1
    for master in sorted(masters):
        lines.append(f"  {masters[master]:3d} {master}")
    if not roots:
        lines.append("FAIL: no register changes, so there is nothing to patch")
        failed = True
    elif failed:
        lines.append("FAIL: the netlists differ in ways that a cone patch cannot give")
    else:
        lines.append(f"PASS: {len(roots)} changed register inputs, {len(added)} new registers")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        pathlib.Path(options.report).write_text(text)
    if failed:
        return 1
    pathlib.Path(options.patch).write_text("\n".join(patch) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
