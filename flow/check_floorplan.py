#!/usr/bin/env python3

import glob
import gzip
import os
import re
import subprocess
import sys

TARGET_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 2.0
TARGET_ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.02
SCAN_CHAINS = 8
TOP_SIGNAL_LAYER = 7
SLVT_LIMIT = 25.0
REPEATERS = ("BUF", "INV", "CKINV", "HB")

SIDES = [
    ("part_in_", "left"),
    ("grid_in_", "top"),
    ("force_out_", "right"),
    ("", "bottom"),
]

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                    "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_settings(path):
    script = ("source {%s}\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {[array exists ::$name]} continue\n"
              "  puts \"$name\\t[set ::$name]\"\n"
              "}\n" % path)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        master = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("the DEF has no %s section" % name)
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


class Design:
    def __init__(self, path):
        text = read_text(path)
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(
            r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = die
        rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                          r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
        self.rows = []
        for site, x, y, count_x, count_y, step_x, step_y in rows:
            x0 = float(x) / self.units
            y0 = float(y) / self.units
            width = int(count_x) * float(step_x) / self.units
            self.rows.append((x0, y0, x0 + width, y0))
        self.components = {}
        for entry in section(text, "COMPONENTS"):
            words = entry.split()
            name, master = words[1], words[2]
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
            location = None
            if placed:
                location = (float(placed.group(2)) / self.units, float(placed.group(3)) / self.units,
                            placed.group(4))
            self.components[name] = (master, location)
        self.pins = {}
        for entry in section(text, "PINS"):
            name = entry.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.pins[name] = (layer.group(1) if layer else None,
                               (float(placed.group(1)) / self.units, float(placed.group(2)) / self.units)
                               if placed else None)
        self.nets = {}
        for entry in section(text, "NETS"):
            head = entry.split("+")[0]
            name = head.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def box(design, sizes, name):
    master, (x, y, orientation) = design.components[name]
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main(floorplan_def, placed_def, settings_path):
    settings = read_settings(settings_path)
    sizes = read_lef_sizes(settings["platform_dir"])
    faults = []

    def check(condition, message):
        print(("pass: " if condition else "FAIL: ") + message)
        if not condition:
            faults.append(message)

    macros_masters = settings["macro_masters"].split()
    tap_cell = settings["tap_cell"]

    # utilization and outline at the floorplan
    floorplan = Design(floorplan_def)
    core = (min(r[0] for r in floorplan.rows), min(r[1] for r in floorplan.rows),
            max(r[2] for r in floorplan.rows), max(r[3] for r in floorplan.rows) + float(settings.get("row_height", 0.27)))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    cell_area = 0.0
    for master, _ in floorplan.components.values():
        if master not in sizes:
            faults.append("no LEF size for %s" % master)
            continue
        if master.startswith(tap_cell):
            continue
        width, height = sizes[master]
        cell_area += width * height
    utilization = 100.0 * cell_area / (core_width * core_height)
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          "utilization at the floorplan %.2f%% (cells and macros, taps aside), target %.0f%% +-%.0f"
          % (utilization, TARGET_UTILIZATION, UTILIZATION_TOLERANCE))
    aspect = core_width / core_height
    check(abs(aspect / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE,
          "core %.3f x %.3f um, aspect %.4f against 4:3 within %.0f%%"
          % (core_width, core_height, aspect, 100 * ASPECT_TOLERANCE))

    # the frozen outline of the settings
    frozen_core = (float(settings["core_width"]), float(settings["core_height"]))
    margin = float(settings["core_margin"])
    die_width = floorplan.die[2] - floorplan.die[0]
    die_height = floorplan.die[3] - floorplan.die[1]
    check(abs(core_width - frozen_core[0]) < 1e-3 and abs(core_height - frozen_core[1]) < 1e-3,
          "core %.3f x %.3f um is the frozen %.3f x %.3f um"
          % (core_width, core_height, frozen_core[0], frozen_core[1]))
    check(abs(die_width - frozen_core[0] - 2 * margin) < 1e-3 and abs(die_height - frozen_core[1] - 2 * margin) < 1e-3,
          "die %.3f x %.3f um is the frozen %.3f x %.3f um"
          % (die_width, die_height, frozen_core[0] + 2 * margin, frozen_core[1] + 2 * margin))

    # macros, halos and orientations in the placed design
    design = Design(placed_def)
    halo = float(settings["macro_halo"])
    macros = sorted(name for name, (master, _) in design.components.items() if master in macros_masters)
    check(len(macros) == 10, "%d macros in the placed design" % len(macros))
    cells = [name for name, (master, location) in design.components.items()
             if master not in macros_masters and location is not None]
    cell_boxes = [box(design, sizes, name) for name in cells]
    for name in macros:
        master, location = design.components[name]
        if location is None:
            check(False, "%s is placed" % name)
            continue
        outline = box(design, sizes, name)
        inside = (outline[0] >= core[0] - 1e-6 and outline[1] >= core[1] - 1e-6 and
                  outline[2] <= core[2] + 1e-6 and outline[3] <= core[3] + 1e-6)
        check(inside, "%s lies inside the core" % name)
        keep_out = (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)
        intruders = [cells[i] for i, cell in enumerate(cell_boxes) if overlaps(cell, keep_out)]
        check(not intruders, "%s and its %.2f um halo hold no standard cell%s"
              % (name, halo, "" if not intruders else " (%s, ...)" % intruders[0]))
        plain = name.replace("\\", "")
        if "particle_queue" in plain:
            expected = "R0"
        elif "result_queue" in plain:
            expected = "MY"
        else:
            bank = int(re.search(r"(\d+)\D*$", plain).group(1))
            expected = "R0" if bank % 2 else "MY"
        orientation = DEF_ORIENTATIONS.get(location[2], location[2])
        check(orientation == expected, "%s has orientation %s, designed %s" % (name, orientation, expected))

    # pins by side
    die = design.die
    wrong = []
    for name, (layer, position) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if position is None:
            wrong.append(name + " (not placed)")
            continue
        x, y = position
        side = ("left" if abs(x - die[0]) < 1.0 else "right" if abs(x - die[2]) < 1.0 else
                "bottom" if abs(y - die[1]) < 1.0 else "top" if abs(y - die[3]) < 1.0 else "inside")
        expected = next(side for prefix, side in SIDES if name.startswith(prefix))
        if side != expected:
            wrong.append("%s on the %s side" % (name, side))
        if layer is None or not re.match(r"M[1-7]$", layer):
            wrong.append("%s on layer %s" % (name, layer))
    check(not wrong, "%d signal pins on their sides and layers%s"
          % (len(design.pins) - 2, "" if not wrong else ": " + ", ".join(wrong[:5])))

    # scan chains, traced from each scan_in pin through buffers and inverters to its scan_out pin,
    # the last step through the gate on scan_en
    pin_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def hops(net, output):
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    if pin == output:
                        found.append(("out", None))
                elif pin == "SI":
                    found.append(("flop", instance))
                elif pin == "A" and design.components[instance][0].startswith(REPEATERS):
                    pending.append(pin_net.get((instance, "Y")))
                elif pin == "A" and design.components[instance][0].startswith("AND2") \
                        and from_scan_enable(pin_net.get((instance, "B"))):
                    pending.append(pin_net.get((instance, "Y")))
        return found

    # the gate that holds scan_out low in functional mode takes scan_en, through repeaters that
    # do not invert it
    def from_scan_enable(net):
        inversions = 0
        for _ in range(64):
            if net is None:
                return False
            connections = design.nets.get(net, [])
            if ("PIN", "scan_en") in connections:
                return inversions % 2 == 0
            drivers = [instance for instance, pin in connections
                       if instance != "PIN" and pin == "Y" and design.components[instance][0].startswith(REPEATERS)]
            if len(drivers) != 1:
                return False
            if "INV" in design.components[drivers[0]][0]:
                inversions += 1
            net = pin_net.get((drivers[0], "A"))
        return False

    stitched = set()
    for k in range(SCAN_CHAINS):
        output = "scan_out[%d]" % k
        net = pin_net.get(("PIN", "scan_in[%d]" % k))
        length = 0
        reached = False
        while net is not None and not reached:
            found = hops(net, output)
            if [kind for kind, _ in found] == ["out"]:
                reached = True
            elif len(found) == 1 and found[0][1] not in stitched:
                stitched.add(found[0][1])
                length += 1
                net = pin_net.get((found[0][1], "QN"))
            else:
                break
        check(reached and length > 0, "scan chain %d runs from scan_in[%d] through %d flops to %s"
              % (k, k, length, output))
    scan_flops = [name for name, (master, _) in design.components.items() if master.startswith("SDFH")]
    check(len(stitched) == len(scan_flops), "%d of %d scan flops on the chains" % (len(stitched), len(scan_flops)))

    # threshold flavors of the placed cells
    # fill and decap cells of a routed layout carry no logic
    logic = [master for master, _ in design.components.values()
             if master not in macros_masters and not master.startswith(tap_cell)
             and not master.startswith(("FILLER", "DECAP"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    check(logic and 100.0 * slvt / len(logic) <= SLVT_LIMIT,
          "slvt cells %d of %d placed (%.1f%%, at most %.0f%%)"
          % (slvt, len(logic), 100.0 * slvt / max(len(logic), 1), SLVT_LIMIT))

    # routing layers
    low, _, high = settings["signal_layers"].partition("-")
    levels = [int(layer[1:]) for layer in (low, high)]
    check(1 <= levels[0] <= levels[1] <= TOP_SIGNAL_LAYER and levels[1] == TOP_SIGNAL_LAYER,
          "signal routing layers %s, within M1 to M7" % settings["signal_layers"])

    if faults:
        print("%d checks failed" % len(faults))
        return 1
    print("every floorplan and scan check passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: check_floorplan.py FLOORPLAN.def PLACED.def SETTINGS.tcl")
    sys.exit(main(*sys.argv[1:]))
