#!/usr/bin/env python3
"""Writes a broken copy of the netlist or of the RTL, on which the scan shift
or x check must fail.

    break_copies.py swap|scan-enable NETLIST OUT [--chain K]
    break_copies.py ready NETLIST OUT
    break_copies.py test-clock-select|sram-gate|capture-gate NETLIST OUT
    break_copies.py ready-rtl AXIL_REGS_SV OUT
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402
from scan_chains import trace  # noqa: E402

READY_REGISTER = re.compile(r"^u_axil_regs\.arready_held\$")
TEST_CLOCK_MUX = "u_clock_reset.u_divider.u_test_clk_mux"
TEST_MODE_INVERTER = "u_clock_reset.u_divider.u_test_mode_inv"
BANK_GATE = "u_grid_store.u_bank_0.u_macro_gate.u_icg"
CAPTURE_GATE = "u_spline_weights.u_capture_gate.u_icg"


def reconnect(netlist, changes):
    """Copy of the netlist text with pins reconnected: changes is a list of (instance, pin, net)."""
    edits = {}
    for name, pin, net in changes:
        statement = edits.get(name, netlist.statement(name))
        pattern = re.compile(r"\.%s\(\s*[^()]*?\s*\)" % re.escape(pin))
        statement, count = pattern.subn(f".{pin}({net})", statement)
        if count != 1:
            raise SystemExit(f"break_copies: pin {pin} of {name} found {count} times")
        edits[name] = statement
    text = netlist.text
    for name in sorted(edits, key=lambda item: netlist.instances[item].start, reverse=True):
        instance = netlist.instances[name]
        text = text[:instance.start] + edits[name] + text[instance.end:]
    return text


def net_of(netlist, name, pin):
    nets = netlist.instances[name].pins[pin]
    if len(nets) != 1:
        raise SystemExit(f"break_copies: {name}.{pin} has {len(nets)} nets")
    return nets[0]


def chain_flops(netlist, chain):
    flops, _, _ = trace(netlist, chain, {})
    if len(flops) < 400:
        raise SystemExit(f"break_copies: chain {chain} has only {len(flops)} flops")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("kind", choices=["swap", "scan-enable", "ready", "ready-rtl", "test-clock-select", "sram-gate",
                                           "capture-gate"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=5)
    options = parser.parse_args()

    # the arready register loses its reset value
    if options.kind == "ready-rtl":
        text = pathlib.Path(options.source).read_text()
        broken, count = re.subn(r"(if \(cfg_rst\) begin\n)(\s*)arready_held <= 1'b1;\n", r"\1", text)
        if count != 1:
            raise SystemExit(f"break_copies: the reset value of arready_held found {count} times")
        pathlib.Path(options.out).write_text(broken)
        print(f"{options.out}: arready_held keeps its value through the configuration reset")
        return 0

    netlist = Netlist(options.source)
    # swapped scan inputs cut the chain short and close the flops between into a loop
    if options.kind == "swap":
        flops = chain_flops(netlist, options.chain)
        first, second = flops[100], flops[300]
        text = reconnect(netlist, [(first, "SI", net_of(netlist, second, "SI")),
                                   (second, "SI", net_of(netlist, first, "SI"))])
        print(f"{options.out}: chain {options.chain}, scan inputs of flops 100 ({first}) "
              f"and 300 ({second}) exchanged")
    # a flop that captures its functional input while the chain shifts
    elif options.kind == "scan-enable":
        flops = chain_flops(netlist, options.chain)
        middle = flops[len(flops) // 2]
        text = reconnect(netlist, [(middle, "SE", "1'b0")])
        print(f"{options.out}: chain {options.chain}, scan enable of flop {len(flops) // 2} ({middle}) tied low")
    # the test clock mux selects clk on scan_en, so capture takes the divided clock
    elif options.kind == "test-clock-select":
        for name in (TEST_CLOCK_MUX, TEST_MODE_INVERTER):
            if name not in netlist.instances:
                raise SystemExit(f"break_copies: no instance {name}")
        inverted = net_of(netlist, TEST_MODE_INVERTER, "Y")
        allowed = {(TEST_MODE_INVERTER, "Y"), (TEST_CLOCK_MUX, "A2"), (TEST_CLOCK_MUX, "B2")}
        if not set(netlist.loads.get(inverted, [])) <= allowed:
            raise SystemExit(f"break_copies: {inverted} reaches more than the test clock mux")
        text = reconnect(netlist, [(TEST_MODE_INVERTER, "A", "scan_en"), (TEST_CLOCK_MUX, "A2", "scan_en"),
                                   (TEST_CLOCK_MUX, "B2", inverted)])
        print(f"{options.out}: {TEST_CLOCK_MUX} passes clk while scan_en is high, the divided clock otherwise")
    # one grid bank's clock gate, or the weight unit's input gate, never opens
    elif options.kind in ("sram-gate", "capture-gate"):
        gate = BANK_GATE if options.kind == "sram-gate" else CAPTURE_GATE
        if gate not in netlist.instances:
            raise SystemExit(f"break_copies: no instance {gate}")
        text = reconnect(netlist, [(gate, "ENA", "1'b0")])
        print(f"{options.out}: enable of {gate} tied low")
    # the arready register fed from its own output, out of reach of the reset
    else:
        matches = [name for name in netlist.instances if READY_REGISTER.match(name)]
        if len(matches) != 1:
            raise SystemExit(f"break_copies: {len(matches)} arready registers in the netlist")
        register = matches[0]
        text = reconnect(netlist, [(register, "D", net_of(netlist, register, "QN"))])
        print(f"{options.out}: {register} fed from its own output")
    pathlib.Path(options.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
