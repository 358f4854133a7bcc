#!/usr/bin/env python3
"""Judges the macro clock counts of one run.

    compare.py COUNTS TABLE [--period-ns P] [--idle MACRO ...]

A bank or the particle queue must see exactly one macro clock edge per enabled
cycle. The result queue must see at least one per enabled cycle and none in a
cycle in which it holds no record and none is written. Every count must be
non-zero, except that a macro named with --idle must show no edge and no
enabled cycle at all.
"""

import argparse
import pathlib
import re
import sys

BANKS = [f"u_grid_store.u_bank_{bank}.u_macro" for bank in range(8)]
PARTICLE_QUEUE = "u_particle_queue.u_sram.u_macro"
RESULT_QUEUE = "u_result_queue.u_sram.u_macro"
MACROS = BANKS + [PARTICLE_QUEUE, RESULT_QUEUE]

MACRO_LINE = re.compile(r"^macro (\S+) edges (\d+) enabled (\d+) unknown_edges (\d+) unknown_enables (\d+)$")
HELD_LINE = re.compile(r"^held (\S+) (\d+) unknown (\d+)$")
FIGURE_LINE = re.compile(r"^(time_ps|cycles|late_enables) (\d+)$")


def read_counts(path):
    figures = {}
    macros = {}
    held = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := MACRO_LINE.match(line):
            name = match.group(1)
            macros[name] = dict(zip(("edges", "enabled", "unknown_edges", "unknown_enables"),
                                    map(int, match.groups()[1:])))
        elif match := HELD_LINE.match(line):
            held[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := FIGURE_LINE.match(line):
            figures[match.group(1)] = int(match.group(2))
        else:
            problems.append(f"line {number} not understood: {line!r}")
    return figures, macros, held, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("counts", type=pathlib.Path)
    parser.add_argument("table", type=pathlib.Path)
    parser.add_argument("--period-ns", type=float, default=0.8888)
    parser.add_argument("--idle", nargs="*", default=[])
    arguments = parser.parse_args()

    if not arguments.counts.is_file():
        print(f"FAIL: {arguments.counts} is missing, so the run wrote no counts")
        return 1
    figures, macros, held, problems = read_counts(arguments.counts)
    for name in arguments.idle:
        if name not in MACROS:
            problems.append(f"--idle names {name}, which is not one of the ten macros")

    for figure in ("time_ps", "cycles", "late_enables"):
        if figure not in figures:
            problems.append(f"no {figure} line")
    if figures.get("cycles", 0) == 0:
        problems.append("the run counted no core clock cycle")
    if figures.get("late_enables", 0) != 0:
        problems.append(f"{figures['late_enables']} enable samples at the rising edge differ from the low phase before "
                        "it, so the enabled counts are not defined")

    lines = [f"{'macro':34} {'edges':>8} {'enabled':>8} {'held':>8} {'unknown':>8}  result"]
    for name in MACROS:
        counts = macros.get(name)
        if counts is None:
            problems.append(f"{name}: no counts, the macro is missing")
            lines.append(f"{name:34} {'-':>8} {'-':>8} {'-':>8} {'-':>8}  FAIL")
            continue
        edges = counts["edges"]
        enabled = counts["enabled"]
        unknown = counts["unknown_edges"] + counts["unknown_enables"]
        faults = []
        held_text = "-"
        if name in arguments.idle:
            if edges != 0 or enabled != 0:
                faults.append(f"listed idle in this run, but edges {edges} and enabled {enabled}")
        elif edges == 0 or enabled == 0:
            faults.append(f"zero count in a run that uses the macro: edges {edges}, enabled {enabled}")
        if name == RESULT_QUEUE:
            if name not in held:
                faults.append("no held count")
            else:
                held_count = held[name][0]
                unknown += held[name][1]
                held_text = str(held_count)
                if held_count == 0:
                    faults.append("zero held count")
                if not enabled <= edges <= held_count:
                    faults.append(f"edges out of bounds: enabled {enabled} <= edges {edges} <= held {held_count} "
                                  "does not hold")
        elif edges != enabled:
            faults.append(f"edge count mismatch: edges {edges}, enabled {enabled} ({edges - enabled:+d})")
        for fault in faults:
            problems.append(f"{name}: {fault}")
        result = "FAIL" if faults else ("idle" if name in arguments.idle else "PASS")
        lines.append(f"{name:34} {edges:8d} {enabled:8d} {held_text:>8} {unknown:8d}  {result}")

    extra = sorted(set(macros) - set(MACROS))
    for name in extra:
        problems.append(f"{name}: counted, but not one of the ten macros")

    time_ns = figures.get("time_ps", 0) / 1000.0
    lines.append("")
    cycles = figures.get("cycles", 0)
    mean = f"{time_ns / cycles:.4f}" if cycles else "-"
    lines.append(f"run time {time_ns:.3f} ns, {cycles} core clock cycles counted at a mean period of {mean} ns, "
                 f"{time_ns / arguments.period_ns:.1f} periods of {arguments.period_ns} ns")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    verdict = "FAIL" if problems else "PASS"
    lines.append(f"macro clocks: {verdict}")

    text = "\n".join(lines) + "\n"
    arguments.table.write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
