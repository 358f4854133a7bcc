#!/usr/bin/env python3
"""Derates and margins of a timing model, for a tile that uses it with no derate of its own.

The timing model writer carries the constraints' derates in the setup and hold checks of the
inputs, but not in the clock-to-output arcs. This script scales each clock-to-output delay table
by the late derate (the writer's late group) or the early derate (the group with an sdf_cond, in
which the writer puts the early times), and then adds the margins below, which come from
make port-arcs. The transition tables stay as written, since a derate scales delays and not slews.

usage: model_margins.py IN.lib CONSTRAINTS.sdc OUT.lib
"""

import re
import sys

from clock_tree_paths import block

# margins in ps, each the largest optimistic error that make port-arcs measured on the model with
# derates and without margins, over every bit of every interface at SS and FF, rounded up to the
# next 0.5 ps; measured on release 1.6's delivered layout with the sign-off's parasitics
# (runs/14_timing_models.rst)
# setup of the inputs: 1.84 ps (FF, s_axil_araddr[3]). The writer times the wire from an input pin
# to its first cell at about 70% of the block's delay, and the error grows with that wire: 5.1 ps
# of wire on part_in_valid at SS gave 1.44 ps, 0.1 ps on part_in_data[0] gave 0.03 ps
SETUP_MARGIN = 2.0
# hold of the inputs: none measured
HOLD_MARGIN = 0.0
# clock to output, late: 0.12 ps (SS, s_axil_rdata[30]), from the interpolation between the load
# points of the writer's tables
OUTPUT_LATE_MARGIN = 0.5
# clock to output, early: none measured on release 1.6's layout; 0.01 ps on release 1.10's (FF,
# force_out_data[124] output min), rounded up as the others
OUTPUT_EARLY_MARGIN = 0.5

CHECKS = {"setup_rising": SETUP_MARGIN, "hold_rising": HOLD_MARGIN}
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


def read_derates(path):
    """The global early and late derates on cells and nets, as the constraints set them."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s+-net_delay\s*$", line)
            if match:
                if match.group(1) in found:
                    raise ValueError("%s line %d sets the %s derate a second time" % (path, number, match.group(1)))
                found[match.group(1)] = float(match.group(2))
    for side in ("early", "late"):
        if side not in found:
            raise ValueError("%s sets no %s derate on cells and nets" % (path, side))
    if not found["early"] < 1.0 < found["late"]:
        raise ValueError("%s derates are %s early and %s late" % (path, found["early"], found["late"]))
    return found


def scale_tables(body, names, factor, offset):
    """The body with every values() of the named tables as factor * value + offset."""
    count = 0

    def table(match):
        nonlocal count
        count += 1
        rows = re.findall(r'"([^"]*)"', match.group(2))
        new = ['"%s"' % ",".join("%.4f" % (float(value) * factor + offset) for value in row.split(","))
               for row in rows]
        return match.group(1) + ",\\\n ".join(new) + ");"

    pattern = r"(\b(?:%s)\(\w+\)\s*\{\s*values\()((?:\s*\"[^\"]*\"\s*,?\s*\\?\s*)+)\);" % "|".join(names)
    return re.sub(pattern, table, body), count


def scaled(body, names, factor, offset, counts, pin, kind):
    """scale_tables, which must find one of the given numbers of tables in the group."""
    body, tables = scale_tables(body, names, factor, offset)
    if tables not in counts:
        raise ValueError("pin %s has %d of the tables %s in a %s group" % (pin, tables, ", ".join(names), kind))
    return body


def main(in_path, sdc_path, out_path):
    derates = read_derates(sdc_path)
    with open(in_path) as handle:
        text = handle.read()
    counts = {"late": 0, "early": 0, "setup_rising": 0, "hold_rising": 0}
    pieces = []
    position = 0
    for pin in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        if pin.start() < position:
            continue
        start, end = block(text, pin.start())
        pin_text = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", pin_text)
        direction = direction.group(1) if direction else ""
        new_pin = []
        inner = 0
        for timing in re.finditer(r"^\s*timing\(\)\s*\{", pin_text, re.M):
            if timing.start() < inner:
                continue
            t_start, t_end = block(pin_text, timing.start())
            body = pin_text[t_start:t_end]
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            kind = kind.group(1) if kind else "combinational"
            if related and related.group(1) == "clk" and direction == "output":
                if kind != "rising_edge":
                    raise ValueError("pin %s has a %s arc from clk, which is not scaled" % (pin.group(1), kind))
                side = "early" if re.search(r"\bsdf_cond\s*:", body) else "late"
                offset = OUTPUT_LATE_MARGIN if side == "late" else -OUTPUT_EARLY_MARGIN
                body = scaled(body, DELAY_TABLES, derates[side], offset, (2,), pin.group(1), side)
                counts[side] += 1
            elif related and related.group(1) == "clk" and kind in CHECKS:
                body = scaled(body, CONSTRAINT_TABLES, 1.0, CHECKS[kind], (1, 2), pin.group(1), kind)
                counts[kind] += 1
            new_pin.append(pin_text[inner:t_start])
            new_pin.append(body)
            inner = t_end
        new_pin.append(pin_text[inner:])
        pieces.append(text[position:start])
        pieces.append("".join(new_pin))
        position = end
    pieces.append(text[position:])
    if counts["late"] != counts["early"] or not counts["late"]:
        raise ValueError("%d late and %d early clock-to-output groups, not one of each for every output"
                         % (counts["late"], counts["early"]))
    if not counts["setup_rising"] or not counts["hold_rising"]:
        raise ValueError("no setup or no hold checks found")
    with open(out_path, "w") as handle:
        handle.write("".join(pieces))
    print("clock to output: %d late groups scaled by %.2f plus %.1f ps, %d early groups by %.2f minus %.1f ps"
          % (counts["late"], derates["late"], OUTPUT_LATE_MARGIN, counts["early"], derates["early"],
             OUTPUT_EARLY_MARGIN))
    print("checks: %d setup plus %.1f ps, %d hold plus %.1f ps; written to %s"
          % (counts["setup_rising"], SETUP_MARGIN, counts["hold_rising"], HOLD_MARGIN, out_path))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: model_margins.py IN.lib CONSTRAINTS.sdc OUT.lib")
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError) as error:
        print("FAIL: the model's derates and margins cannot be written (%s)" % error)
        sys.exit(1)
