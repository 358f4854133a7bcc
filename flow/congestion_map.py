"""Gcell edges over the adjusted capacity, and a picture of routing usage on one layer.

Reads the congestion report that the global router writes, the route segments that the route
stage keeps (gzip, one net name, then segments "x1 y1 layer1 x2 y2 layer2" in database units
between gcell centres) and the stage's DEF. Writes a table of the edges in the report, with
the wires that cross each edge by layer, and for each net on the named layer its driver, its
sinks and its extent; and a PNG of the wires that cross each gcell's edge on that layer, with
the edges in the report marked.

The picture, three pixels a gcell, north up: black is no wire, then blue, green, yellow, orange
and white for 1, 2, 3, 4 and 5 or more wires across the gcell's edge along the layer's
direction; grey frames are the macros; a red square stands round each gcell whose edge the
report lists.
"""

import argparse
import collections
import glob
import gzip
import os
import re
import struct
import sys
import zlib

EDGE = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) "
    r"usage:(\d+) congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
HORIZONTAL = {"M2", "M4", "M6"}
LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
COLOURS = [(0, 0, 0), (40, 70, 160), (40, 150, 70), (220, 200, 40), (240, 120, 20), (255, 255, 255)]
MACRO = (140, 140, 140)
MARK = (230, 20, 20)
SCALE = 3


def plain(name):
    return name.replace("\\", "")


def read_report(path):
    """Edges of the congestion report; a missing report means that the router listed none."""
    if not os.path.exists(path):
        return []
    text = open(path).read()
    edges = [m.groups() for m in EDGE.finditer(text)]
    if text.count("violation type") != len(edges):
        sys.exit(f"FAIL: {path} holds {text.count('violation type')} entries, of which "
                 f"{len(edges)} could be read")
    return edges


def read_directions():
    """Pin directions of the kit's cells and macros, from their LEF."""
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    directions = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro, pin] = words[1]
    return directions


def read_def(path):
    """Die, macros, cell places and masters, and the pins of each net."""
    die = None
    units = 1000
    cells = {}
    nets = {}
    section = None
    net = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(w) for w in words if w.lstrip("-").isdigit()]
            elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED")]
                x = y = None
                if placed:
                    x, y = int(words[placed[0] + 2]), int(words[placed[0] + 3])
                cells[plain(words[1])] = (words[2], x, y)
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    nets[net] = []
                if net is not None:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        nets[net].append((plain(inst), plain(pin)))
                    if words[-1] == ";":
                        net = None
    return die, units, cells, nets


def read_segments(path):
    """Wires on one layer as (net, layer, x1, y1, x2, y2); vias are left out."""
    wires = []
    net = None
    with gzip.open(path, "rt") as lines:
        for line in lines:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = plain(words[0])
            elif len(words) == 6 and words[2] == words[5]:
                x1, y1, x2, y2 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
                if (x1, y1) != (x2, y2):
                    wires.append((net, words[2], x1, y1, x2, y2))
    if not wires:
        sys.exit(f"FAIL: no wire segments in {path}")
    return wires


def crossings(wires, gcell):
    """Wires across each gcell edge: key (direction, column, row) of the gcell west or south of it."""
    crossing = collections.defaultdict(list)
    for net, layer, x1, y1, x2, y2 in wires:
        if y1 == y2:
            low, high = sorted((x1, x2))
            for column in range(low // gcell, high // gcell):
                crossing["H", column, y1 // gcell].append((layer, net))
        else:
            low, high = sorted((y1, y2))
            for row in range(low // gcell, high // gcell):
                crossing["V", x1 // gcell, row].append((layer, net))
    return crossing


def describe(net, pins, cells, directions, units):
    driver = "a port"
    sinks = []
    for inst, pin in pins:
        if inst == "PIN":
            sinks.append(("port", pin, None, None))
            continue
        master, x, y = cells.get(inst, ("?", None, None))
        if directions.get((master, pin)) == "OUTPUT":
            driver = f"{inst}/{pin} ({master}), origin ({x / units:.1f}, {y / units:.1f})"
        else:
            sinks.append((inst, pin, master, (x, y)))
    places = [s[3] for s in sinks if s[3] and s[3][0] is not None]
    extent = ""
    if places:
        xs = [p[0] / units for p in places]
        ys = [p[1] / units for p in places]
        extent = f", sink cells' origins within x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um"
    macro_pins = [f"{s[0]}/{s[1]}" for s in sinks if s[2] and s[2].startswith("fakeram")]
    text = f"{net}: driver {driver}; {len(sinks)} sinks{extent}"
    if macro_pins:
        text += "; sram pins " + " ".join(macro_pins)
    return text


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the router's congestion report")
    parser.add_argument("segments", help="the stage's route segments, gzip")
    parser.add_argument("def_file", help="the stage's DEF")
    parser.add_argument("--layer", default="M6", help="layer of the picture and of the net lists")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--table", required=True)
    parser.add_argument("--png")
    args = parser.parse_args()

    edges = read_report(args.report)
    die, units, cells, nets = read_def(args.def_file)
    gcell = round(args.gcell * units)
    wires = read_segments(args.segments)
    crossing = crossings(wires, gcell)
    directions = read_directions()
    macros = []
    for name, (master, x, y) in cells.items():
        if master.startswith("fakeram") and x is not None:
            height = 84000 if master.endswith("128") else 42000
            macros.append((name, x, y, x + 16720, y + height))

    lines = ["written by flow/congestion_map.py",
             f"{len(edges)} gcell edges over the adjusted capacity in {args.report}",
             f"gcells of {args.gcell} um; wires across each edge by layer from {args.segments}", ""]
    for number, (direction, sources, capacity, usage, over, x0, y0, x1, y1) in enumerate(edges, 1):
        x, y = round(float(x0) * units), round(float(y0) * units)
        key = (direction[0], x // gcell, y // gcell)
        by_layer = collections.Counter(layer for layer, _ in crossing[key])
        inside = [m[0] for m in macros if m[1] <= x < m[3] and m[2] <= y < m[4]]
        place = f"over {inside[0]}" if inside else "in the logic"
        lines.append(f"edge {number}: {direction.lower()}, gcell ({float(x0):.2f}, {float(y0):.2f}) um, {place}; "
                     f"report capacity {capacity}, usage {usage}, over by {over}")
        lines.append("  wires across it: " + ", ".join(f"{layer} {by_layer[layer]}" for layer in LAYERS
                                                         if by_layer[layer]))
        for layer, net in sorted(crossing[key]):
            if layer == args.layer:
                lines.append("  " + layer + " " + describe(net, nets.get(net, []), cells, directions, units))
    open(args.table, "w").write("\n".join(lines) + "\n")
    print(f"{len(edges)} edges; table in {args.table}")

    if args.png:
        columns = -(-(die[2] - die[0]) // gcell)
        rows = -(-(die[3] - die[1]) // gcell)
        kind = "H" if args.layer in HORIZONTAL else "V"
        count = collections.Counter()
        for (direction, column, row), wires_across in crossing.items():
            if direction == kind:
                count[column, row] = sum(1 for layer, _ in wires_across if layer == args.layer)
        width, height = columns * SCALE, rows * SCALE
        pixels = [[COLOURS[0]] * width for _ in range(height)]

        def put(px, py, colour):
            if 0 <= px < width and 0 <= py < height:
                pixels[height - 1 - py][px] = colour

        for (column, row), value in count.items():
            colour = COLOURS[min(value, len(COLOURS) - 1)]
            for dx in range(SCALE):
                for dy in range(SCALE):
                    put(column * SCALE + dx, row * SCALE + dy, colour)
        for _, mx0, my0, mx1, my1 in macros:
            left, right = mx0 * SCALE // gcell, mx1 * SCALE // gcell
            bottom, top = my0 * SCALE // gcell, my1 * SCALE // gcell
            for px in range(left, right + 1):
                put(px, bottom, MACRO)
                put(px, top, MACRO)
            for py in range(bottom, top + 1):
                put(left, py, MACRO)
                put(right, py, MACRO)
        for direction, *_rest, x0, y0, x1, y1 in edges:
            column = round(float(x0) * units) // gcell
            row = round(float(y0) * units) // gcell
            for ring in (2, 3):
                for d in range(-ring, SCALE + ring):
                    for px, py in ((column * SCALE + d, row * SCALE - ring),
                                   (column * SCALE + d, row * SCALE + SCALE - 1 + ring),
                                   (column * SCALE - ring, row * SCALE + d),
                                   (column * SCALE + SCALE - 1 + ring, row * SCALE + d)):
                        put(px, py, MARK)
        write_png(args.png, width, height, pixels)
        print(f"picture of {args.layer} in {args.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
