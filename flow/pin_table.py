#!/usr/bin/env python3

import os
import re
import sys

from check_views import bit_name, read_rtl_ports

USAGE = "usage: pin_table.py ROUTED.def OUTPUT.rst [design.json]"
EDGE_TOLERANCE = 0.5
SIDES = ("west", "north", "east", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
RTL_DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}

# interfaces in the order of the interface document's port table
INTERFACES = [
    (r"clk", "core clock"),
    (r"rst_n", "core reset"),
    (r"cfg_rst_n", "configuration reset"),
    (r"cfg_phase", "configuration clock phase"),
    (r"part_in_\w+", "particle link"),
    (r"grid_in_\w+", "grid load"),
    (r"force_out_\w+", "force link"),
    (r"s_axil_\w+", "AXI4-Lite"),
    (r"test_mode|scan_en|scan_in|scan_out", "test"),
]

# pin shapes are drawn about the placement point and turned with it
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


def interface_of(base):
    for pattern, name in INTERFACES:
        if re.fullmatch(pattern, base):
            return name
    raise PinError("port %s belongs to no interface of the table in pin_table.py" % base)


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if not units or not die:
        raise PinError("%s has no UNITS or DIEAREA statement" % path)
    if not section:
        raise PinError("%s has no PINS section" % path)
    scale = float(units.group(1))
    die = tuple(float(value) / scale for value in die.groups())

    pins = {}
    entries = re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise PinError("%s declares %s pins and lists %d" % (path, section.group(1), len(entries)))
    for entry in entries:
        tokens = re.findall(r"[()]|[^\s()]+", entry)
        name = tokens[0].replace("\\", "")
        direction = None
        use = "SIGNAL"
        shapes = []
        pending = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "DIRECTION":
                direction = tokens[position + 1]
            elif token == "USE":
                use = tokens[position + 1]
            elif token == "LAYER":
                start = tokens.index("(", position)
                box = tokens[start:start + 8]
                if [box[0], box[3], box[4], box[7]] != ["(", ")", "(", ")"]:
                    raise PinError("pin %s has a LAYER statement without a box" % name)
                pending.append((tokens[position + 1], [int(box[1]), int(box[2]), int(box[5]), int(box[6])]))
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5]
                turn = ORIENTATIONS[orientation]
                for layer, (x0, y0, x1, y1) in pending:
                    corners = [turn(x0, y0), turn(x1, y1)]
                    xs = [x + corner[0] for corner in corners]
                    ys = [y + corner[1] for corner in corners]
                    shapes.append((layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
                pending = []
            position += 1
        pins[name] = (DIRECTIONS.get(direction, direction), use, shapes)
    return die, pins


def side_of(die, shape):
    _, x0, y0, x1, y1 = shape
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    side = min(gaps, key=gaps.get)
    if gaps[side] > EDGE_TOLERANCE:
        return None, None
    # the position along the edge is the centre of the shape
    along = (y0 + y1) / 2 - die[1] if side in ("west", "east") else (x0 + x1) / 2 - die[0]
    return side, along


def bit_ranges(bits):
    if not bits:
        return ""
    ordered = sorted(bits, reverse=True)
    ranges = []
    high = low = ordered[0]
    for bit in ordered[1:]:
        if bit == low - 1:
            low = bit
            continue
        ranges.append((high, low))
        high = low = bit
    ranges.append((high, low))
    return ", ".join("[%d]" % high if high == low else "[%d:%d]" % (high, low) for high, low in ranges)


def build_rows(die, pins, rtl_ports):
    expected = {}
    for base, (direction, indices) in rtl_ports.items():
        for index in indices if indices is not None else [None]:
            expected[base if index is None else "%s[%d]" % (base, index)] = RTL_DIRECTIONS[direction]
    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}

    faults = []
    missing = sorted(set(expected) - set(signals))
    extra = sorted(set(signals) - set(expected))
    if missing:
        faults.append("%d ports of the design have no pin: %s" % (len(missing), ", ".join(missing[:8])))
    if extra:
        faults.append("%d pins are no port of the design: %s" % (len(extra), ", ".join(extra[:8])))

    groups = {}
    for name in sorted(set(signals) & set(expected)):
        direction, _, shapes = signals[name]
        if direction != expected[name]:
            faults.append("pin %s is %s, the port is %s" % (name, direction, expected[name]))
        if not shapes:
            faults.append("pin %s has no placed shape" % name)
            continue
        base, index = bit_name(name)
        for shape in shapes:
            side, along = side_of(die, shape)
            if side is None:
                faults.append("pin %s on %s lies off the outline" % (name, shape[0]))
                continue
            group = groups.setdefault((side, base), {"bits": set(), "layers": {}, "along": [],
                                                     "direction": direction})
            if index is not None:
                group["bits"].add(index)
            group["layers"][shape[0]] = group["layers"].get(shape[0], 0) + 1
            group["along"].append(along)
    if faults:
        raise PinError("; ".join(faults))

    rows = []
    for (side, base), group in groups.items():
        layers = sorted(group["layers"], key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        if len(layers) > 1:
            layer_text = ", ".join("%s (%d)" % (layer, group["layers"][layer]) for layer in layers)
        else:
            layer_text = layers[0]
        rows.append((SIDES.index(side), min(group["along"]), side, base, bit_ranges(group["bits"]),
                     group["direction"], layer_text, max(group["along"]), interface_of(base)))
    rows.sort()
    return rows


def write_table(rows, path):
    lines = [
        ".. generated by flow/pin_table.py from the routed DEF and must not be edited by hand",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 8 20 12 7 14 10 10 19",
        "",
        "   * - Side",
        "     - Port",
        "     - Bits",
        "     - Dir",
        "     - Layers",
        "     - From (um)",
        "     - To (um)",
        "     - Interface",
    ]
    for _, start, side, base, bits, direction, layers, end, interface in rows:
        cells = [side, "``%s``" % base, bits, direction, layers, "%.3f" % start, "%.3f" % end, interface]
        lines.append("   * - " + cells[0])
        lines.extend("     - " + cell if cell else "     -" for cell in cells[1:])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(arguments):
    if len(arguments) not in (2, 3):
        sys.exit(USAGE)
    design_path = arguments[2] if len(arguments) == 3 else \
        os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "design.json")
    try:
        _, rtl_ports, _ = read_rtl_ports(design_path)
        die, pins = read_pins(arguments[0])
        rows = build_rows(die, pins, rtl_ports)
    except (OSError, ValueError, PinError) as error:
        sys.exit("pin_table: %s" % error)
    write_table(rows, arguments[1])
    print("pin_table: %d pins in %d rows written to %s" % (
        sum(1 for pin in pins.values() if pin[1] not in ("POWER", "GROUND")), len(rows), arguments[1]))


if __name__ == "__main__":
    main(sys.argv[1:])
