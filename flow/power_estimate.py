#!/usr/bin/env python3
"""Estimates the block's power with gated SRAM clocks, from a sign-off power
folder of the ungated layout and the macro clock counts of the workload run.

    python3 flow/power_estimate.py POWER_FOLDER COUNTS LIBERTY_DIR [--limit-mw 65.0]

The views charge their clock pin's energy on each rising and falling edge, so
a macro's clock power scales with its edges. Everything else is taken as in
the ungated layout, except the buffers that drove the macro clock pins, whose
switching scales with the gated edges as well.
"""

import argparse
import csv
import math
import pathlib
import re
import sys

MACRO_ADDERS_MW = {"fakeram_256x64": 1.5, "fakeram_256x128": 2.5}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def clock_energy_pj(liberty):
    """The clock pin's rise and fall energy of a macro view, in pJ."""
    text = liberty.read_text()
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        fail(f"{liberty} has no clk pin")
    energies = []
    for kind in ("rise_power", "fall_power"):
        found = re.search(kind + r"\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", pin.group(1), re.S)
        if not found:
            fail(f"{liberty} clk has no {kind}")
        values = {float(value) for value in found.group(1).split(",")}
        if len(values) != 1:
            fail(f"{liberty} clk {kind} depends on the slew: {sorted(values)}")
        energies.append(values.pop())
    return energies


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("power")
    parser.add_argument("counts")
    parser.add_argument("liberty_dir")
    parser.add_argument("--limit-mw", type=float, default=65.0)
    options = parser.parse_args()

    rows = list(csv.DictReader(open(pathlib.Path(options.power) / "instances.tsv"), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        fail("instances.tsv has no total_w column")
    total_mw = sum(float(row["total_w"]) for row in rows) * 1e3
    macros = {row["instance"]: row for row in rows if row["cell"] in MACRO_ADDERS_MW}
    adders_mw = sum(MACRO_ADDERS_MW[row["cell"]] for row in macros.values())
    buffers_mw = sum(float(row["total_w"]) for row in rows if row["instance"].startswith("sram_clock_buffer")) * 1e3

    counts = {}
    time_ps = cycles = None
    for line in pathlib.Path(options.counts).read_text().splitlines():
        words = line.split()
        if words[:1] == ["time_ps"]:
            time_ps = int(words[1])
        elif words[:1] == ["cycles"]:
            cycles = int(words[1])
        elif words[:1] == ["macro"]:
            counts[words[1]] = int(words[3])
    if time_ps is None or cycles is None or sorted(counts) != sorted(macros):
        fail(f"the counts do not name the ten macros of instances.tsv, or have no run time: {sorted(counts)}")

    print(f"ungated layout: {total_mw + adders_mw:.3f} mW ({total_mw:.3f} mW of instances, {adders_mw:.1f} mW of fixed macro power)")
    print(f"run {time_ps / 1e6:.3f} us, {cycles} core clock cycles")
    print(f"{'macro':36s} {'edges':>7s} {'duty':>7s} {'ungated':>9s} {'gated':>9s}")
    saved_mw = 0.0
    edges_all = 0
    for name in sorted(macros):
        cell = macros[name]["cell"]
        rise, fall = clock_energy_pj(pathlib.Path(options.liberty_dir) / f"{cell}.lib")
        ungated_mw = cycles * (rise + fall) / (time_ps / 1e3)
        gated_mw = counts[name] * (rise + fall) / (time_ps / 1e3)
        saved_mw += ungated_mw - gated_mw
        edges_all += counts[name]
        print(f"{name:36s} {counts[name]:7d} {counts[name] / cycles:7.3f} {ungated_mw:8.3f}  {gated_mw:8.3f}")
    buffer_share = edges_all / (len(macros) * cycles)
    buffers_saved_mw = buffers_mw * (1 - buffer_share)
    estimate_mw = total_mw + adders_mw - saved_mw - buffers_saved_mw
    goal_mw = math.ceil(estimate_mw * 2) / 2
    print(f"macro clock power saved {saved_mw:.3f} mW; macro clock buffers {buffers_mw:.3f} mW, "
          f"of which {buffers_saved_mw:.3f} mW saved at {buffer_share:.3f} of the edges")
    print(f"estimate {estimate_mw:.2f} mW, goal {goal_mw:.1f} mW (limit {options.limit_mw:.1f} mW)")
    if goal_mw > options.limit_mw:
        fail(f"the estimate's goal {goal_mw:.1f} mW is over the limit {options.limit_mw:.1f} mW")


main()
