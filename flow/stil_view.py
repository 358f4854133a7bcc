#!/usr/bin/env python3
"""Writes the block's scan test protocol in STIL (IEEE 1450) from a stitched netlist.

    stil_view.py NETLIST OUT.stil [--chains N]

The chains are traced from scan_in[k] to scan_out[k] through buffers,
inverters and the scan_out AND gate. ScanCells lists each chain from scan_in
to scan_out. A '!' before a cell marks that the cell takes the complement of
the value that leaves the element before it (scan_in for the first cell):
every SDFH flop has only QN, so a plain link inverts, and an odd number of
inverters on the link takes that back. ScanInversion is the parity from
scan_in to scan_out.
"""

import argparse
import hashlib
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "netlist"))
from netlist import Netlist  # noqa: E402
from scan_chains import TraceError, trace_links  # noqa: E402

PERIOD_NS = 10
STROBE_NS = 5
CLOCK_RISE_NS = 6

# held in every test procedure; the resets are data in capture
TEST_CONTROLS = {"test_mode": "1", "cfg_phase": "0"}
SHIFT_CONTROLS = {"scan_en": "1", "rst_n": "1", "cfg_rst_n": "1"}
CLOCK = "clk"


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def chain_marks(links):
    """Inversion marks of the cells, and the chain's parity from scan_in to scan_out."""
    marks = [links[0] % 2] + [(1 + count) % 2 for count in links[1:-1]]
    return marks, (sum(marks) + 1 + links[-1]) % 2


def write(netlist, path, chains):
    inputs = list(netlist.inputs)
    outputs = list(netlist.outputs)
    scan_in = [f"scan_in[{chain}]" for chain in range(chains)]
    scan_out = [f"scan_out[{chain}]" for chain in range(chains)]
    for port in [CLOCK, *TEST_CONTROLS, *SHIFT_CONTROLS, *scan_in]:
        if port not in inputs:
            raise TraceError(f"the netlist has no input {port}")
    for port in scan_out:
        if port not in outputs:
            raise TraceError(f"the netlist has no output {port}")

    held = {CLOCK, "scan_en", *TEST_CONTROLS, *scan_in}
    primary_in = [name for name in inputs if name not in held]
    functional_in = [name for name in primary_in if name not in SHIFT_CONTROLS]

    owner = {}
    structures = []
    for chain in range(chains):
        flops, links, _ = trace_links(netlist, chain, owner)
        marks, parity = chain_marks(links)
        structures.append((chain, flops, marks, parity))

    digest = hashlib.sha256(open(netlist.path, "rb").read()).hexdigest()
    lines = ["STIL 1.0;", "", "Header {",
             '  Title "sge scan test protocol";',
             f'  Source "{pathlib.Path(netlist.path).name} sha256 {digest}";',
             "  Ann {* written by flow/stil_view.py from the netlist named in Source *}",
             "  Ann {* a ! before a scan cell: the cell holds the complement of the value that leaves the element before it *}",
             "}", ""]

    lines.append("Signals {")
    lines += [f'  "{name}" In;' for name in inputs]
    lines += [f'  "{name}" Out;' for name in outputs]
    for chain in range(chains):
        index = lines.index(f'  "scan_in[{chain}]" In;')
        lines[index] = f'  "scan_in[{chain}]" In {{ ScanIn; }}'
        index = lines.index(f'  "scan_out[{chain}]" Out;')
        lines[index] = f'  "scan_out[{chain}]" Out {{ ScanOut; }}'
    lines += ["}", ""]

    lines += ["SignalGroups {",
              f"  \"all_inputs\" = '{quoted(inputs)}';",
              f"  \"all_outputs\" = '{quoted(outputs)}';",
              f"  \"_pi\" = '{quoted(primary_in)}';",
              f"  \"_po\" = '{quoted(outputs)}';",
              f"  \"_func_in\" = '{quoted(functional_in)}';",
              f"  \"_si\" = '{quoted(scan_in)}' {{ ScanIn; }}",
              f"  \"_so\" = '{quoted(scan_out)}' {{ ScanOut; }}",
              "}", ""]

    lines.append("ScanStructures {")
    for chain, flops, marks, parity in structures:
        lines += [f'  ScanChain "chain_{chain}" {{',
                  f"    ScanLength {len(flops)};",
                  f'    ScanIn "scan_in[{chain}]";',
                  f'    ScanOut "scan_out[{chain}]";',
                  f"    ScanInversion {parity};",
                  f'    ScanMasterClock "{CLOCK}";',
                  "    ScanCells"]
        lines += [f'      {"! " if mark else ""}"{name}"' for name, mark in zip(flops, marks)]
        lines[-1] += ";"
        lines.append("  }")
    lines += ["}", ""]

    lines += ["Timing {",
              '  WaveformTable "_default_WFT_" {',
              f"    Period '{PERIOD_NS}ns';",
              "    Waveforms {",
              "      \"all_inputs\" { 01 { '0ns' D/U; } }",
              f"      \"all_outputs\" {{ XLH {{ '0ns' X; '{STROBE_NS}ns' X/L/H; }} }}",
              f"      \"{CLOCK}\" {{ P {{ '0ns' D; '{CLOCK_RISE_NS}ns' U; }} }}",
              "    }",
              "  }",
              "}", ""]

    def settings(values):
        return " ".join(f'"{name}" = {value};' for name, value in values.items())

    width_func = len(functional_in)
    width_pi = len(primary_in)
    width_po = len(outputs)
    lines += ["Procedures {",
              '  "load_unload" {',
              '    W "_default_WFT_";',
              f"    C {{ \"_func_in\" = \\r{width_func} 0; {settings(TEST_CONTROLS)} {settings(SHIFT_CONTROLS)} "
              f"\"{CLOCK}\" = 0; \"all_outputs\" = \\r{width_po} X; }}",
              f'    Shift {{ V {{ "_si" = \\r{chains} #; "_so" = \\r{chains} #; "{CLOCK}" = P; }} }}',
              "  }",
              '  "capture" {',
              '    W "_default_WFT_";',
              f"    C {{ {settings(TEST_CONTROLS)} \"scan_en\" = 0; \"_si\" = \\r{chains} 0; }}",
              f'    V {{ "_pi" = \\r{width_pi} #; "_po" = \\r{width_po} #; "{CLOCK}" = P; }}',
              "  }",
              "}", ""]

    lines += ["MacroDefs {",
              '  "test_setup" {',
              '    W "_default_WFT_";',
              f"    C {{ \"_func_in\" = \\r{width_func} 0; {settings(TEST_CONTROLS)} {settings(SHIFT_CONTROLS)} "
              f"\"_si\" = \\r{chains} 0; \"{CLOCK}\" = 0; \"all_outputs\" = \\r{width_po} X; }}",
              "    Ann {* two edges bring the eight flops off the chains to known values *}",
              f'    Loop 2 {{ V {{ "{CLOCK}" = P; }} }}',
              "  }",
              "}"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return structures


def read_chains(path):
    """The ScanStructures of a STIL file: chain name to a dict with scan_in, scan_out,
    length, inversion and cells, a list of (name, marked)."""
    text = pathlib.Path(path).read_text()
    start = text.find("ScanStructures {")
    if start < 0:
        raise ValueError(f"{path}: no ScanStructures block")
    chains = {}
    for match in re.finditer(r'ScanChain\s+"([^"]+)"\s*\{(.*?)\}', text[start:], re.S):
        name, body = match.groups()
        fields = {}
        for key, pattern in (("length", r"ScanLength\s+(\d+)\s*;"), ("scan_in", r'ScanIn\s+"([^"]+)"\s*;'),
                             ("scan_out", r'ScanOut\s+"([^"]+)"\s*;'), ("inversion", r"ScanInversion\s+([01])\s*;")):
            found = re.search(pattern, body)
            if not found:
                raise ValueError(f"{path}: chain {name} has no {key}")
            fields[key] = found.group(1)
        cells_text = re.search(r"ScanCells(.*?);", body, re.S)
        if not cells_text:
            raise ValueError(f"{path}: chain {name} has no ScanCells")
        cells = []
        for item in re.finditer(r'(!\s*)?"([^"]+)"|(\S+)', cells_text.group(1)):
            if item.group(3) is not None:
                raise ValueError(f"{path}: chain {name}: cannot read {item.group(3)!r} in ScanCells")
            cells.append((item.group(2), item.group(1) is not None))
        chains[name] = {"scan_in": fields["scan_in"], "scan_out": fields["scan_out"],
                        "length": int(fields["length"]), "inversion": int(fields["inversion"]), "cells": cells}
    if not chains:
        raise ValueError(f"{path}: ScanStructures holds no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chains", type=int, default=8)
    options = parser.parse_args()
    try:
        structures = write(Netlist(options.netlist), options.out, options.chains)
    except TraceError as error:
        print(f"FAIL: {error}")
        return 1
    total = sum(len(flops) for _, flops, _, _ in structures)
    for chain, flops, marks, parity in structures:
        print(f"chain {chain}: {len(flops)} cells, {sum(marks)} inversion marks, scan inversion {parity}")
    print(f"wrote {options.out}: {len(structures)} chains, {total} scan cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
