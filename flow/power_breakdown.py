#!/usr/bin/env python3

import argparse
import csv
import gzip
import json
import os
import re
import sys
import tomllib
from collections import Counter, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
from netlist import Netlist  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.05
UNIT_ORDER = ("u_particle_queue", "u_spline_weights", "u_stencil_sequencer", "u_grid_store", "u_bank_crossbar",
              "u_lane[", "u_x_reduce", "u_yz_apply", "u_force_finish", "u_result_queue", "u_axil_regs",
              "u_clock_reset")
CLOCK_TREE = "clock tree"
TOP = "top/other"
PHYSICAL = "fill, tap and decap"
ADDERS = "macro adders (specification)"

CELL = re.compile(r"^[ \t]*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
LIBERTY = re.compile(r"^[ \t]*(?:(pin|bus|pg_pin)\s*\(\s*\"?([^\s\")]+)\"?\s*\)"
                     r"|direction\s*:\s*\"?(\w+)"
                     r"|(clock)\s*:\s*\"?true"
                     r"|(ff|latch)\s*\("
                     r"|(clock_gating_integrated_cell)\s*:"
                     r"|(memory)\s*\()", re.M)


class Failure(Exception):
    pass


class Cell:
    def __init__(self):
        self.directions = {}
        self.clock_pins = set()
        self.kind = "logic"


def read_text(path):
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_paths(power_dir):
    script = os.path.join(power_dir, "power.tcl")
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", read_text(script))
    if not match:
        raise Failure("%s names no libraries (set ::so::libs)" % script)
    paths = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        # the sign-off folder may have been moved since, so its own views are looked up beside instances.tsv
        if not os.path.isfile(path):
            path = os.path.join(power_dir, os.path.basename(path))
        paths.append(path)
    return paths


def read_liberty(paths, wanted):
    cells = {}
    names = set()
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)] + [(len(text), None)]
        for (start, name), (end, _) in zip(starts, starts[1:]):
            names.add(name)
            if name not in wanted:
                continue
            cell = cells.setdefault(name, Cell())
            pin = None
            for match in LIBERTY.finditer(text, start, end):
                pin_group, pin_name, direction, clock, storage, gate, memory = match.groups()
                if pin_group:
                    pin = pin_name if pin_group != "pg_pin" else None
                elif direction and pin:
                    cell.directions[pin] = direction
                elif clock and pin:
                    cell.clock_pins.add(pin)
                elif storage and cell.kind != "gate":
                    cell.kind = "register"
                elif gate:
                    cell.kind = "gate"
                elif memory:
                    cell.kind = "macro"
    return cells, names


def read_powers(path):
    text = read_text(path)
    reader = csv.reader(text.splitlines(), delimiter="\t")
    header = next(reader, None)
    if header is None:
        raise Failure("%s is empty" % path)
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Failure("%s has no column %s" % (path, ", ".join(missing)))
    index = [header.index(column) for column in COLUMNS]
    rows = {}
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(header):
            raise Failure("%s line %d has %d fields, the header %d" % (path, number, len(fields), len(header)))
        name, master, *values = (fields[position] for position in index)
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in values)
        except ValueError:
            raise Failure("%s line %d has a power that is not a number" % (path, number))
        if name in rows:
            raise Failure("%s lists %s twice" % (path, name))
        if abs(internal + switching + leakage - total) > 1e-6:
            raise Failure("%s line %d: total_w is not internal + switching + leakage" % (path, number))
        rows[name] = (master, internal, switching, leakage)
    if not rows:
        raise Failure("%s has no instances" % path)
    return rows


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.sinks = {}
        self.inputs = {}
        self.outputs = {}
        for name, instance in netlist.instances.items():
            cell = cells.get(instance.master)
            if cell is None:
                raise Failure("%s (%s) has no Liberty view" % (name, instance.master))
            self.inputs[name] = []
            self.outputs[name] = []
            for pin, nets in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise Failure("pin %s of %s is not in the Liberty view of %s" % (pin, name, instance.master))
                for net in nets:
                    if direction in ("output", "inout"):
                        if net in self.driver:
                            raise Failure("net %s has two drivers, %s and %s" % (net, self.driver[net][0], name))
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    if direction in ("input", "inout"):
                        self.sinks.setdefault(net, []).append((name, pin))
                        self.inputs[name].append(net)

    def cell(self, name):
        return self.cells[self.netlist.instances[name].master]

    def clock_network(self, port):
        # nets that lead to a clock pin, through gates by their clock pin and registers by their clock (dividers)
        leading = set()
        queue = deque(net for net, sinks in self.sinks.items()
                      if any(pin in self.cell(name).clock_pins for name, pin in sinks))
        while queue:
            net = queue.popleft()
            if net in leading:
                continue
            leading.add(net)
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            cell = self.cell(name)
            if cell.kind == "macro":
                continue
            if cell.kind in ("gate", "register"):
                pins = self.netlist.instances[name].pins
                queue.extend(net for pin in cell.clock_pins for net in pins.get(pin, []))
            else:
                queue.extend(self.inputs[name])

        # the same arcs forward from the clock port, kept to those nets
        if port not in self.sinks:
            raise Failure("the netlist has no clock port %s with loads" % port)
        reached = {port}
        queue = deque([port])
        while queue:
            for name, pin in self.sinks.get(queue.popleft(), []):
                cell = self.cell(name)
                if cell.kind == "macro" or (cell.kind in ("gate", "register") and pin not in cell.clock_pins):
                    continue
                for net in self.outputs[name]:
                    if net in leading and net not in reached:
                        reached.add(net)
                        queue.append(net)
        return {self.driver[net][0] for net in reached if net in self.driver}

    def first_named(self, start, named, forward):
        found = Counter()
        seen = {start}
        queue = deque([start])
        while queue:
            name = queue.popleft()
            if forward:
                neighbours = [sink for net in self.outputs[name] for sink, _ in self.sinks.get(net, [])]
            else:
                neighbours = [self.driver[net][0] for net in self.inputs[name] if net in self.driver]
            for other in neighbours:
                if other in seen:
                    continue
                seen.add(other)
                if other in named:
                    if named[other] is not None:
                        found[named[other]] += 1
                else:
                    queue.append(other)
        return found


def unit_order(unit):
    for position, prefix in enumerate(UNIT_ORDER):
        if unit == prefix or (prefix.endswith("[") and unit.startswith(prefix)):
            return (position, unit)
    return (len(UNIT_ORDER), unit)


def attribute_units(design, clock_cells):
    units = {}
    for name in design.netlist.instances:
        if "." in name:
            units[name] = name.split(".")[0]
        elif name in clock_cells:
            units[name] = CLOCK_TREE
        elif design.cell(name).kind == "register":
            units[name] = TOP

    # A cell without a unit name goes to the unit that owns most of the named cells it first reaches through its
    # loads, or through its drivers when its loads reach none, and to top/other when neither does.
    named = {name: (None if unit == CLOCK_TREE else unit) for name, unit in units.items()}
    for name in design.netlist.instances:
        if name in units:
            continue
        found = design.first_named(name, named, True) or design.first_named(name, named, False)
        units[name] = min(found, key=lambda unit: (-found[unit], unit)) if found else TOP
    return units


def table_text(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def rst_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()

    return "\n".join([title, "-" * len(title), "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def milliwatts(value):
    return "%.3f" % value


def main():
    parser = argparse.ArgumentParser(description="Power of a routed block by class, by unit and per macro, in mW.")
    parser.add_argument("power_dir", help="the sign-off's power folder, with instances.tsv and power.tcl")
    parser.add_argument("netlist", help="the layout's flat netlist")
    parser.add_argument("--report", help="the sign-off's report.json (default: beside the power folder)")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "sge.limits.toml"))
    parser.add_argument("--liberty", action="append", help="a Liberty view (default: those power.tcl read)")
    parser.add_argument("--clock", default="clk", help="the clock port")
    parser.add_argument("--csv", help="folder for by_class.csv, by_unit.csv and macros.csv")
    parser.add_argument("--rst", help="file for the three tables in reStructuredText")
    arguments = parser.parse_args()
    power_dir = arguments.power_dir
    report_path = arguments.report or os.path.join(os.path.dirname(os.path.abspath(power_dir)), "report.json")

    # inputs
    rows = read_powers(os.path.join(power_dir, "instances.tsv"))
    try:
        limits = tomllib.loads(read_text(arguments.limits))
        adder_mw = limits["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Failure("%s gives no [power] macro_mw (%s)" % (arguments.limits, error))
    try:
        signoff_mw = json.loads(read_text(report_path))["figures"]["power_mw"]
    except (json.JSONDecodeError, KeyError) as error:
        raise Failure("%s gives no figures.power_mw (%s)" % (report_path, error))
    if not os.path.isfile(arguments.netlist):
        raise Failure("%s is missing" % arguments.netlist)
    try:
        netlist = Netlist(arguments.netlist)
    except (ValueError, IndexError) as error:
        raise Failure("%s cannot be read (%s)" % (arguments.netlist, error))
    cells, liberty_cells = read_liberty(arguments.liberty or liberty_paths(power_dir), set(netlist.masters()))
    design = Design(netlist, cells)

    # rows against the netlist
    physical = []
    for name, (master, *_) in rows.items():
        if name in netlist.instances:
            if netlist.instances[name].master != master:
                raise Failure("%s is %s in instances.tsv and %s in the netlist"
                              % (name, master, netlist.instances[name].master))
        elif master in liberty_cells:
            raise Failure("%s (%s) of instances.tsv is not in the netlist" % (name, master))
        else:
            physical.append(name)
    absent = [name for name in netlist.instances if name not in rows]
    if absent:
        raise Failure("%d instances of the netlist have no power in instances.tsv, %s among them"
                      % (len(absent), ", ".join(sorted(absent)[:3])))

    # classes
    clock_cells = design.clock_network(arguments.clock)
    classes = {}
    for name in netlist.instances:
        kind = design.cell(name).kind
        if name in clock_cells:
            classes[name] = "clock network"
        elif kind == "register":
            classes[name] = "registers"
        elif kind == "macro":
            classes[name] = "macros"
        else:
            classes[name] = "combinational logic"
    for name in physical:
        classes[name] = PHYSICAL
    macros = sorted(name for name, kind in classes.items() if kind == "macros")
    for name in macros:
        if rows[name][0] not in adder_mw:
            raise Failure("%s (%s) has no fixed power in %s" % (name, rows[name][0], arguments.limits))

    class_names = ("clock network", "registers", "combinational logic", "macros", PHYSICAL)
    dynamic = Counter()
    counts = Counter()
    for name, kind in classes.items():
        dynamic[kind] += rows[name][1] + rows[name][2]
        counts[kind] += 1
    leakage = sum(row[3] for row in rows.values())
    adders = sum(adder_mw[rows[name][0]] for name in macros)
    by_class = [(kind, counts[kind], dynamic[kind]) for kind in class_names if counts[kind] or dynamic[kind]]
    by_class += [("leakage (every cell)", len(rows), leakage), (ADDERS, len(macros), adders)]
    class_sum = sum(value for _, _, value in by_class)

    # sums
    file_total = sum(row[1] + row[2] + row[3] for row in rows.values())
    if abs(class_sum - (file_total + adders)) > TOLERANCE_MW:
        raise Failure("the classes add up to %.3f mW, instances.tsv and the adders to %.3f mW"
                      % (class_sum, file_total + adders))
    if abs(class_sum - signoff_mw) > TOLERANCE_MW:
        raise Failure("the classes add up to %.3f mW and the sign-off figure is %.3f mW (%s)"
                      % (class_sum, signoff_mw, report_path))

    # units
    units = attribute_units(design, clock_cells)
    for name in physical:
        units[name] = PHYSICAL
    unit_sums = {}
    for name, unit in units.items():
        master, internal, switching, cell_leakage = rows[name]
        total = unit_sums.setdefault(unit, [0, 0.0, 0.0, 0.0])
        total[0] += 1
        total[1] += internal
        total[2] += switching
        total[3] += cell_leakage
    tails = (CLOCK_TREE, TOP, PHYSICAL)
    order = sorted((unit for unit in unit_sums if unit not in tails), key=unit_order)
    order += [unit for unit in tails if unit in unit_sums]
    by_unit = [(unit, *unit_sums[unit], sum(unit_sums[unit][1:])) for unit in order]
    by_unit.append((ADDERS, len(macros), 0.0, 0.0, 0.0, adders))
    unit_sum = sum(row[-1] for row in by_unit)
    if abs(unit_sum - class_sum) > TOLERANCE_MW:
        raise Failure("the units add up to %.3f mW and the classes to %.3f mW" % (unit_sum, class_sum))

    per_macro = [(name, rows[name][0], *rows[name][1:], sum(rows[name][1:]), adder_mw[rows[name][0]])
                 for name in macros]

    # tables
    tables = [
        ("Power by class (mW)", ("class", "cells", "power"),
         [(kind, count, milliwatts(value)) for kind, count, value in by_class]
         + [("sum", "", milliwatts(class_sum))]),
        ("Power by unit (mW)", ("unit", "cells", "internal", "switching", "leakage", "total"),
         [(row[0], row[1], *map(milliwatts, row[2:])) for row in by_unit]
         + [("sum", "", "", "", "", milliwatts(unit_sum))]),
        ("Power per macro (mW)", ("instance", "cell", "internal", "switching", "leakage", "total", "adder"),
         [(row[0], row[1], *map(milliwatts, row[2:])) for row in per_macro]),
    ]
    print("\n\n".join(table_text(*table) for table in tables))
    print("\nEvery class but leakage holds internal and switching power only. The sign-off figure is %.3f mW,"
          " instances.tsv gives %.3f mW and the adders %.3f mW. %d cells are physical only."
          % (signoff_mw, file_total, adders, len(physical)))

    if arguments.csv:
        os.makedirs(arguments.csv, exist_ok=True)
        for (_, header, table_rows), file_name in zip(tables, ("by_class.csv", "by_unit.csv", "macros.csv")):
            with open(os.path.join(arguments.csv, file_name), "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(header)
                writer.writerows(table_rows)
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(rst_table(*table) for table in tables))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print("FAIL: %s" % error)
        sys.exit(1)
