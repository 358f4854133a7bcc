#!/usr/bin/env python3

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "netlist"))
from netlist import Netlist  # noqa: E402
from scan_chains import SCAN_FLOP, TraceError, trace_links  # noqa: E402
from stil_view import chain_marks, read_chains  # noqa: E402

SCAN_CHAINS = 8
# scan shifts and captures at 100 MHz
TEST_PERIOD = 10000.0
# the test ports as each mode holds them
TEST_PORTS = {"func": {"test_mode": 0, "scan_en": 0}, "shift": {"test_mode": 1, "scan_en": 1},
              "capture": {"test_mode": 1, "scan_en": 0}}
CORNERS = ("ss", "ff")
SUPPLY_LAYER = "M9"
FAST_SHARE = 0.9
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_LIBERTY = "asap7sc7p5t_SEQ_RVT_%s_nldm_220123.lib"


def read_text(path):
    with open(path) as handle:
        return handle.read()


def bit_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_bits(pins):
    ports = {}
    for name, direction in pins.items():
        base, index = bit_name(name)
        entry = ports.setdefault(base, [set(), set()])
        entry[0].add(direction)
        if index is not None:
            entry[1].add(index)
    grouped = {}
    for base, (directions, indices) in ports.items():
        direction = directions.pop() if len(directions) == 1 else "mixed"
        grouped[base] = (direction, tuple(sorted(indices)) if indices else None)
    return grouped


# rtl top
def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def split_top_level(text):
    items = []
    depth = 0
    start = 0
    for position, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:position])
            start = position + 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


def parenthesized(text):
    text = text.lstrip()
    if not text.startswith("("):
        raise ValueError("expected a parenthesis at %r" % text[:40])
    depth = 0
    for position, char in enumerate(text):
        depth += {"(": 1, ")": -1}.get(char, 0)
        if depth == 0:
            return text[1:position], text[position + 1:]
    raise ValueError("unbalanced parentheses at %r" % text[:40])


def evaluate(expression, parameters):
    text = expression
    for name, value in parameters.items():
        text = re.sub(r"\b%s\b" % re.escape(name), str(value), text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise ValueError("range %r is not a constant expression" % expression)
    return int(eval(text.replace("/", "//")))


def read_rtl_ports(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    top = design["top"]
    root = os.path.dirname(os.path.abspath(design_path))
    for name in design["files"]:
        text = strip_comments(read_text(os.path.join(root, name)))
        match = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
        if match:
            break
    else:
        raise ValueError("no file of %s declares module %s" % (design_path, top))
    header = text[match.end():].lstrip()
    parameters = {}
    if header.startswith("#"):
        inside, header = parenthesized(header[1:])
        for item in split_top_level(inside):
            found = re.fullmatch(r"(?:parameter|localparam)?\s*(?:int|integer|logic|bit)?\s*(?:unsigned\s+)?"
                                 r"(\w+)\s*=\s*(.+)", item, re.S)
            if not found:
                raise ValueError("unparsed parameter of %s: %r" % (top, item))
            parameters[found.group(1)] = evaluate(found.group(2), parameters)
    inside, header = parenthesized(header)
    if not header.lstrip().startswith(";"):
        raise ValueError("module %s has no port list" % top)
    ports = {}
    direction = None
    for item in split_top_level(inside):
        declared = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:var|wire|logic|reg|bit)\s+)*"
                                r"(?:(?:signed|unsigned)\s+)?(?:\[([^:\]]+):([^\]]+)\]\s*)?(\w+)", item, re.S)
        if not declared or not (declared.group(1) or direction):
            raise ValueError("unparsed port of %s: %r" % (top, item))
        direction = declared.group(1) or direction
        indices = None
        if declared.group(2) is not None:
            first = evaluate(declared.group(2), parameters)
            last = evaluate(declared.group(3), parameters)
            indices = tuple(range(min(first, last), max(first, last) + 1))
        ports[declared.group(4)] = (direction, indices)
    return top, ports, design


# layout
def read_def(path):
    text = read_text(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no COMPONENTS section" % path)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[name.replace("\\", "")] = master
    supplies = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        use = re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
        if use:
            name = re.search(r"-\s+(\S+)", entry).group(1)
            supplies[name] = (use.group(1), set(re.findall(r"\+\s+LAYER\s+(\S+)", entry)))
    return (box[2] - box[0], box[3] - box[1]), components, supplies


def read_lef(path, top):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (top, top), text, re.S | re.M)
    if not macro:
        raise ValueError("%s has no MACRO %s" % (path, top))
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    pins = {}
    supplies = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        use = use.group(1) if use else "SIGNAL"
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", pin))
        if use in ("POWER", "GROUND"):
            supplies[name] = (use, layers)
        else:
            pins[name] = (direction.group(1).lower() if direction else "none", layers)
    return ((float(size.group(1)), float(size.group(2))) if size else None,
            (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0), pins, supplies)


# liberty
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = list(tokenize(read_text(path)))
    position = 0
    root = Group("root", None)
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", position + 2)
            stack[-1].attributes[name] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position + 2)
            arguments = [unquote(value) for value in tokens[position + 2:end] if value != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else None
            if after == "{":
                group = Group(name, arguments[0] if arguments else None)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, arguments)
                position = end + 1
        else:
            raise ValueError("%s: unparsed token %r after %d tokens" % (path, token, position))
    if len(stack) != 1:
        raise ValueError("%s: %d groups left open" % (path, len(stack) - 1))
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("%s holds %d libraries" % (path, len(libraries)))
    return libraries[0]


def table_values(group):
    values = group.attributes.get("values")
    if not values:
        return []
    return [float(number) for row in values for number in row.split(",") if number.strip()]


def read_model(path, top):
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name == top]
    if len(cells) != 1:
        raise ValueError("%s has no cell %s" % (path, top))
    cell = cells[0]
    types = {group.name: group.attributes for group in library.children("type")}
    ports = {}
    pins = {}
    for pin in cell.children("pin"):
        ports[pin.name] = (pin.attributes.get("direction", "none"), None)
        pins[pin.name] = pin
    for bus in cell.children("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise ValueError("%s: bus %s has no type" % (path, bus.name))
        first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
        indices = tuple(range(min(first, last), max(first, last) + 1))
        if int(bus_type["bit_width"]) != len(indices):
            raise ValueError("%s: bus type of %s is %s bits wide, not %d"
                             % (path, bus.name, bus_type["bit_width"], len(indices)))
        bits = {bit_name(pin.name)[1] for pin in bus.children("pin")}
        if bits != set(indices):
            raise ValueError("%s: bus %s has pins for bits %s" % (path, bus.name, sorted(bits)))
        ports[bus.name] = (bus.attributes.get("direction", "none"), indices)
        for pin in bus.children("pin"):
            pins[pin.name] = pin
    # least delay of each clock to output table, early and late apart
    arcs = {}
    periods = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") == "minimum_period":
                for table in timing.groups:
                    periods[(name, table.kind)] = max(table_values(table) or [float("nan")])
            if pin.attributes.get("direction") != "output":
                continue
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            side = "early" if "sdf_cond" in timing.attributes else "late"
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    values = table_values(table)
                    if values:
                        key = (name, timing.attributes.get("related_pin"), timing.attributes["timing_type"],
                               side, table.kind)
                        arcs[key] = min(values)
    nominal = {key: float(library.attributes[key]) for key in ("nom_voltage", "nom_temperature")
               if key in library.attributes}
    return library.name, nominal, ports, arcs, periods


def kit_nominal(corner):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    text = read_text(os.path.join(platform, "lib", "NLDM", KIT_LIBERTY % corner.upper()))
    return {key: float(re.search(r"%s\s*:\s*(-?[\d.]+)" % key, text).group(1))
            for key in ("nom_voltage", "nom_temperature")}


# netlist
def read_netlist(path, top):
    text = read_text(path)
    match = re.search(r"^module\s+%s\s*\((.*?)\)\s*;(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise ValueError("%s has no module %s" % (path, top))
    listed = [name.strip() for name in match.group(1).split(",")]
    body = match.group(2)
    ports = {}
    for direction, first, last, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        indices = None
        if first:
            indices = tuple(range(min(int(first), int(last)), max(int(first), int(last)) + 1))
        for name in names.split(","):
            ports[name.strip()] = (direction, indices)
    instances = set()
    for name in re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M):
        instances.add(name.lstrip("\\"))
    return listed, ports, instances


# parasitics
def read_spef_ports(path):
    design_name = None
    names = {}
    ports = {}
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                if section == "*PORTS":
                    break
                continue
            if words[0] == "*DESIGN":
                design_name = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*D_NET") or words[0].startswith("*R_NET"):
                break
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = directions.get(words[1], words[1])
    if not ports:
        raise ValueError("%s has no *PORTS section" % path)
    return design_name, ports


def describe(port):
    direction, indices = port
    if indices is None:
        return direction
    gaps = sorted(set(range(indices[0], indices[-1] + 1)) - set(indices))
    return "%s [%d:%d]%s" % (direction, indices[-1], indices[0],
                              " without bits %s" % gaps if gaps else "")


def main(views, final_def, design_path="design.json", named_views=()):
    faults = []

    def check(condition, message):
        print(("pass: " if condition else "FAIL: ") + message)
        if not condition:
            faults.append(message)

    def compare_ports(label, found):
        missing = sorted(set(rtl_ports) - set(found))
        extra = sorted(set(found) - set(rtl_ports))
        differ = sorted(name for name in set(rtl_ports) & set(found) if found[name] != rtl_ports[name])
        check(not missing, "%s has every port of %s (%d), missing %s" % (label, top, len(rtl_ports), missing[:5]))
        check(not extra, "%s has no signal pin beyond the ports of %s, extra %s" % (label, top, extra[:5]))
        check(not differ, "%s pins have the direction and width of the ports%s" % (label, "".join(
            ", %s is %s, not %s" % (name, describe(found[name]), describe(rtl_ports[name])) for name in differ[:3])))

    top, rtl_ports, design = read_rtl_ports(design_path)
    die, components, def_supplies = read_def(final_def)

    # abstract
    size, origin, lef_pins, lef_supplies = read_lef(os.path.join(views, "%s.lef" % top), top)
    compare_ports("lef", group_bits({name: pin[0] for name, pin in lef_pins.items()}))
    check(size is not None and abs(size[0] - die[0]) < 1e-3 and abs(size[1] - die[1]) < 1e-3,
          "lef size %s equals the die, %.3f by %.3f um" % (size and "%.3f by %.3f" % size, *die))
    check(origin == (0.0, 0.0), "lef origin at 0 0")
    check(all(pin[1] for pin in lef_pins.values()), "every lef signal pin has a shape")
    check(def_supplies and set(lef_supplies) == set(def_supplies),
          "lef supply pins %s, as in the layout %s" % (sorted(lef_supplies), sorted(def_supplies)))
    for name, (use, layers) in sorted(def_supplies.items()):
        lef_use, lef_layers = lef_supplies.get(name, (None, set()))
        check(lef_use == use and lef_layers == layers == {SUPPLY_LAYER},
              "supply pin %s is %s on %s in the lef and %s on %s in the layout, on %s only"
              % (name, lef_use, sorted(lef_layers), use, sorted(layers), SUPPLY_LAYER))

    # timing models
    models = {}
    for corner in CORNERS:
        path = os.path.join(views, "%s_%s.lib" % (top, corner))
        name, nominal, ports, arcs, periods = read_model(path, top)
        models[corner] = arcs, periods
        compare_ports("%s liberty" % corner, ports)
        check(name == "%s_%s" % (top, corner), "%s liberty is named %s" % (corner, name))
        expected = kit_nominal(corner)
        check(nominal == expected, "%s liberty nominal voltage and temperature %s, as the kit's %s library %s"
              % (corner, nominal, corner, expected))
        check(arcs, "%s liberty has %d clock to output arcs" % (corner, len(arcs)))
    (slow, slow_periods), (fast, fast_periods) = models["ss"], models["ff"]
    check(set(slow) == set(fast), "both liberty files have the same clock to output arcs (%d and %d)"
          % (len(slow), len(fast)))
    shared = sorted(set(slow) & set(fast))
    slower = [key for key in shared if fast[key] > FAST_SHARE * slow[key]]
    if shared:
        ratios = [fast[key] / slow[key] for key in shared if slow[key] > 0]
        worst = max(shared, key=lambda key: fast[key] / slow[key] if slow[key] > 0 else float("inf"))
        check(not slower, "ff clock to output is at most %.2f of ss on every arc, ff over ss %.2f to %.2f, "
              "worst %s %s %s at %.1f against %.1f ps"
              % (FAST_SHARE, min(ratios), max(ratios), worst[0], worst[3], worst[4], fast[worst], slow[worst]))

    check(slow_periods and set(slow_periods) == set(fast_periods),
          "both liberty files have a minimum period on %s" % sorted({key[0] for key in slow_periods}))
    for key in sorted(set(slow_periods) & set(fast_periods)):
        check(fast_periods[key] <= FAST_SHARE * slow_periods[key],
              "ff minimum period of %s (%s) %.1f ps is at most %.2f of the ss %.1f ps"
              % (key[0], key[1], fast_periods[key], FAST_SHARE, slow_periods[key]))

    # netlist
    listed, netlist_ports, instances = read_netlist(os.path.join(views, "%s.v" % top), top)
    compare_ports("netlist", netlist_ports)
    check(set(listed) == set(netlist_ports), "every port in the module header of the netlist is declared")
    physical = {name for name, master in components.items() if PHYSICAL_MASTERS.match(master)}
    logical = set(components) - physical
    check(instances == logical, "netlist instances equal the layout's %d cells and macros less %d taps, fillers "
          "and decaps (%d missing, %d extra)" % (len(logical), len(physical), len(logical - instances),
                                                 len(instances - logical)))

    # constraints of the three modes
    for mode, period in (("func", design["clocks"][0]["period_ns"] * 1000.0), ("shift", TEST_PERIOD),
                         ("capture", TEST_PERIOD)):
        sdc = read_text(os.path.join(views, "%s_%s.sdc" % (top, mode)))
        clock = re.search(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{?(\w+)\}?\]", sdc)
        check(clock and abs(float(clock.group(2)) - period) < 1e-3 and clock.group(3) == design["clocks"][0]["port"],
              "%s sdc clock on port %s with period %.1f ps" % (mode, design["clocks"][0]["port"], period))
        held = {name: int(value) for value, name in
                re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", sdc)}
        expected = TEST_PORTS[mode]
        check(all(held.get(name) == value for name, value in expected.items()),
              "%s sdc holds %s, as the mode needs %s" % (
                  mode, ", ".join("%s at %s" % (name, held.get(name, "no value")) for name in sorted(expected)),
                  ", ".join("%s at %d" % item for item in sorted(expected.items()))))
        named = set()
        for group in re.findall(r"get_ports\s+\{([^}]*)\}", sdc):
            named.update(group.split())
        unknown = sorted(name for name in named if bit_name(name)[0] not in rtl_ports
                         and name not in rtl_ports)
        check(named and not unknown, "%s sdc names %d ports, all of them ports of %s, unknown %s"
              % (mode, len(named), top, unknown[:5]))

    # scan views: the chains of each STIL file against those traced in the netlist view
    netlist = Netlist(os.path.join(views, "%s.v" % top))
    owner = {}
    traces = {}
    for index in range(SCAN_CHAINS):
        try:
            traces[index] = trace_links(netlist, index, owner)
        except TraceError as error:
            check(False, "chain %d traces in the netlist view (%s)" % (index, error))
    scan_flops = sum(1 for instance in netlist.instances.values() if SCAN_FLOP.match(instance.master))
    scan_views = [("stil", "%s.stil" % top)]
    pattern_view = "%s_patterns.stil" % top
    if pattern_view in named_views or os.path.lexists(os.path.join(views, pattern_view)):
        scan_views.append(("pattern stil", pattern_view))
    for label, name in scan_views:
        if not os.path.isfile(os.path.join(views, name)):
            check(False, "%s %s is in the views folder" % (label, name))
            continue
        chains = read_chains(os.path.join(views, name))
        check(sorted(chains) == ["chain_%d" % index for index in range(SCAN_CHAINS)],
              "%s holds chain_0 to chain_%d (%s)" % (label, SCAN_CHAINS - 1, ", ".join(sorted(chains))))
        lengths = []
        for index, (flops, links, _) in sorted(traces.items()):
            chain = chains.get("chain_%d" % index)
            if chain is None:
                continue
            marks, parity = chain_marks(links)
            traced = list(zip(flops, [bool(mark) for mark in marks]))
            lengths.append(len(flops))
            check(chain["scan_in"] == "scan_in[%d]" % index and chain["scan_out"] == "scan_out[%d]" % index,
                  "%s chain %d runs from scan_in[%d] to scan_out[%d]" % (label, index, index, index))
            check(chain["length"] == len(flops) == len(chain["cells"]),
                  "%s chain %d length %d and %d cells equal the %d flops traced"
                  % (label, index, chain["length"], len(chain["cells"]), len(flops)))
            names = [name for name, _ in chain["cells"]]
            wrong = [position for position, (one, two) in enumerate(zip(names, flops)) if one != two]
            check(names == flops, "%s chain %d lists the traced flops in shift order (first difference at cell %s)"
                  % (label, index, wrong[0] if wrong else "none"))
            wrong = [position for position, (one, two) in enumerate(zip(chain["cells"], traced)) if one[1] != two[1]]
            check(not wrong and chain["inversion"] == parity,
                  "%s chain %d marks the inversions traced, %d of %d cells, scan inversion %d (first difference "
                  "at cell %s)" % (label, index, sum(marks), len(marks), parity, wrong[0] if wrong else "none"))
        check(sum(lengths) == scan_flops and len(owner) == scan_flops,
              "%s chains hold all %d scan flops of the netlist view, lengths %s"
              % (label, scan_flops, " ".join(str(length) for length in lengths)))

    # parasitics
    for corner in CORNERS:
        path = os.path.join(views, "%s_%s.spef" % (top, corner))
        design_name, spef_ports = read_spef_ports(path)
        check(design_name == top, "%s spef is of design %s" % (corner, design_name))
        compare_ports("%s spef" % corner, group_bits(spef_ports))

    if faults:
        print("%d checks failed" % len(faults))
        return 1
    print("every view of %s agrees with the design and the other views" % top)
    return 0


if __name__ == "__main__":
    # --view NAME names a view that must be in the folder
    arguments = sys.argv[1:]
    named_views = []
    while "--view" in arguments[:-1]:
        position = arguments.index("--view")
        named_views.append(arguments.pop(position + 1))
        arguments.pop(position)
    if len(arguments) not in (2, 3):
        sys.exit("usage: check_views.py VIEWS FINAL.def [design.json] [--view NAME ...]")
    try:
        sys.exit(main(*arguments, named_views=named_views))
    except (OSError, ValueError, KeyError) as error:
        print("FAIL: the views cannot be read (%s)" % error)
        sys.exit(1)
