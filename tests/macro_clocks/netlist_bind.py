#!/usr/bin/env python3
"""Writes the bind of the macro clock monitor for a flat netlist.

    netlist_bind.py NETLIST OUT.sv

The macros' clock and enable are taken at their instance pins. The result
queue's stored count and its write_valid (the force unit's out_valid, which is
the last stage of its valid_delay line) are taken at their registers' outputs,
inverted where the flop has only QN.
"""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "netlist"))
from netlist import Netlist  # noqa: E402

MACROS = [(f"u_grid_store.u_bank_{bank}.u_macro", "fakeram_256x64") for bank in range(8)] + [
    ("u_particle_queue.u_sram.u_macro", "fakeram_256x128"),
    ("u_result_queue.u_sram.u_macro", "fakeram_256x128"),
]
STORED_BITS = 9
STORED = re.compile(r"^u_result_queue\.stored\[(\d+)\](\$\S*)?$")
WRITE_VALID = re.compile(r"^u_force_finish\.valid_delay\[7\](\$\S*)?$")


def pin(name, port):
    return f"dut.\\{name} .{port}"


def register_output(netlist, name):
    """The register's state as an expression, or None without a Q or QN pin."""
    pins = netlist.instances[name].pins
    if "Q" in pins:
        return pin(name, "Q")
    if "QN" in pins:
        return f"~{pin(name, 'QN')}"
    return None


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 2
    netlist = Netlist(arguments[0])
    problems = []

    for name, master in MACROS:
        instance = netlist.instances.get(name)
        if instance is None:
            problems.append(f"macro {name} is not in the netlist")
        elif instance.master != master:
            problems.append(f"macro {name} is a {instance.master}, expected {master}")
        elif not instance.pins.get("clk") or not instance.pins.get("ce_in"):
            problems.append(f"macro {name} has no clk or ce_in connection")

    stored = {}
    write_valid = []
    for name in netlist.instances:
        match = STORED.match(name)
        if match:
            stored.setdefault(int(match.group(1)), []).append(name)
        elif WRITE_VALID.match(name):
            write_valid.append(name)

    stored_bits = []
    for bit in range(STORED_BITS):
        names = stored.get(bit, [])
        if len(names) != 1:
            problems.append(f"u_result_queue.stored[{bit}]: {len(names)} registers")
            continue
        expression = register_output(netlist, names[0])
        if expression is None:
            problems.append(f"{names[0]} has no Q or QN pin")
        stored_bits.append(expression)
    if len(write_valid) != 1:
        problems.append(f"u_force_finish.valid_delay[7]: {len(write_valid)} registers")
    elif register_output(netlist, write_valid[0]) is None:
        problems.append(f"{write_valid[0]} has no Q or QN pin")

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1

    def vector(items):
        return "{" + ",\n                        ".join(reversed(items)) + "}"

    names = [name for name, _ in MACROS]
    text = f"""// written by tests/macro_clocks/netlist_bind.py from {arguments[0]}
bind sge_tb macro_clock_monitor u_macro_clocks (
  .clk                (dut.clk),
  .macro_clk          ({vector([pin(name, "clk") for name in names])}),
  .ce_in              ({vector([pin(name, "ce_in") for name in names])}),
  .result_stored      ({vector(stored_bits)}),
  .result_write_valid ({register_output(netlist, write_valid[0])})
);
"""
    pathlib.Path(arguments[1]).write_text(text)
    print(f"bound {len(names)} macros, {STORED_BITS} stored bits and {write_valid[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
