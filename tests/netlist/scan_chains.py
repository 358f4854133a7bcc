#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist from scan_in[k] to scan_out[k].

    scan_chains.py NETLIST [--record LAYOUT_LOG] [--plusargs FILE] [--chains N]

A chain may pass through buffers and inverters between its flops, and every
scan flop inverts, because it has only QN. A chain may also pass through an
AND gate whose other input is scan_en, through buffers and an even number of
inverters, which holds its
scan_out low in functional mode. Every scan flop must be on one chain.
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDF|DFF)\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
AND_GATE = re.compile(r"^AND2x\w+_ASAP7_75t_(R|L|SL)$")


class TraceError(Exception):
    pass


def next_stage(netlist, net, chain):
    """Follows buffers and inverters from a net to the next scan input or scan output.

    Returns (kind, target, inversions, cells): kind is 'flop' with the flop's
    name or 'port' with the scan_out bit."""
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inversions, cells = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, inversions, cells))
        for name, pin in netlist.loads.get(current, []):
            master = netlist.instances[name].master
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, inversions, cells))
            elif pin == "A" and BUFFER.match(master):
                pending.append((single(netlist, name, "Y"), inversions, cells + 1))
            elif pin == "A" and INVERTER.match(master):
                pending.append((single(netlist, name, "Y"), inversions + 1, cells + 1))
            elif pin == "A" and AND_GATE.match(master) and from_scan_enable(netlist, single(netlist, name, "B")):
                pending.append((single(netlist, name, "Y"), inversions, cells + 1))
    if len(found) != 1:
        targets = ", ".join(target for _, target, _, _ in found) or "nothing"
        raise TraceError(f"chain {chain}: net {net} leads to {targets}, not to one scan input or scan output")
    return found[0]


def from_scan_enable(netlist, net):
    """Whether a net carries scan_en, through buffers and an even number of inverters."""
    inversions = 0
    for _ in range(64):
        if net == "scan_en":
            return inversions % 2 == 0
        drivers = [name for name, pin in netlist.loads.get(net, [])
                   if pin == "Y" and (BUFFER.match(netlist.instances[name].master)
                                      or INVERTER.match(netlist.instances[name].master))]
        if len(drivers) != 1:
            return False
        inversions += 1 if INVERTER.match(netlist.instances[drivers[0]].master) else 0
        net = single(netlist, drivers[0], "A")
    return False


def single(netlist, name, pin):
    nets = netlist.instances[name].pins.get(pin, [])
    if len(nets) != 1:
        raise TraceError(f"instance {name} has no single net on pin {pin}")
    return nets[0]


def trace(netlist, chain, owner):
    flops, links, cells = trace_links(netlist, chain, owner)
    return flops, sum(links) + len(flops), cells


def trace_links(netlist, chain, owner):
    """Flops of a chain from scan_in to scan_out, with the inverters on each link.

    links[0] counts the inverters from scan_in to the first flop, links[i] those
    from the QN of flop i - 1 to flop i, and links[-1] those from the last QN to
    scan_out; the flops' own inversion is not counted."""
    net = f"scan_in[{chain}]"
    for port, ports in ((net, netlist.inputs), (f"scan_out[{chain}]", netlist.outputs)):
        if port not in ports:
            raise TraceError(f"chain {chain}: the netlist has no port {port}")
    flops = []
    links = []
    cells = 0
    while True:
        kind, target, path_inversions, path_cells = next_stage(netlist, net, chain)
        links.append(path_inversions)
        cells += path_cells
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain} ends at {target}")
            return flops, links, cells
        if target in owner:
            raise TraceError(f"chain {chain} reaches flop {target} of chain {owner[target]} a second time")
        owner[target] = chain
        flops.append(target)
        net = single(netlist, target, "QN")


def read_record(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"^scan: chain (\d+) has (\d+) flops$", line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--record")
    parser.add_argument("--plusargs")
    parser.add_argument("--chains", type=int, default=8)
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    owner = {}
    results = []
    problems = []
    for chain in range(options.chains):
        try:
            flops, inversions, cells = trace(netlist, chain, owner)
        except TraceError as error:
            problems.append(str(error))
            results.append(None)
            continue
        results.append((len(flops), inversions, cells, flops))
        print(f"chain {chain}: {len(flops)} flops, {cells} buffers and inverters, "
              f"{inversions} inversions, output {'inverted' if inversions % 2 else 'true'}, "
              f"first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")

    scan_flops = [name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.master)]
    plain_flops = [name for name, instance in netlist.instances.items()
                   if FLOP.match(instance.master) and not SCAN_FLOP.match(instance.master)]
    off_chain = [name for name in scan_flops if name not in owner]
    print(f"{len(scan_flops)} scan flops, {len(owner)} on the chains, "
          f"{len(plain_flops)} flops without scan: {' '.join(sorted(plain_flops))}")
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, for example {' '.join(sorted(off_chain)[:4])}")

    if options.record:
        recorded = read_record(options.record)
        if sorted(recorded) != list(range(options.chains)):
            problems.append(f"{options.record} records chains {sorted(recorded)}, not 0 to {options.chains - 1}")
        for chain, result in enumerate(results):
            if result is not None and chain in recorded and recorded[chain] != result[0]:
                problems.append(f"chain {chain} has {result[0]} flops, the layout stitched {recorded[chain]}")

    if options.plusargs and all(result is not None for result in results):
        words = []
        for chain, (length, inversions, _, _) in enumerate(results):
            words.append(f"+length{chain}={length}")
            words.append(f"+inverted{chain}={inversions % 2}")
        pathlib.Path(options.plusargs).write_text(" ".join(words) + "\n")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print("TRACE FAIL")
        return 1
    print("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
