#!/usr/bin/env python3
"""Lists a simulation model for every cell of a netlist in OUT_DIR/cells.f.

    cell_models.py [--own-sequential] NETLIST KIT_MODEL_DIR OUT_DIR [EXTRA_MODEL ...]

The kit has models of its RVT cells only, so each cell of the L and SL
flavors gets a wrapper around the RVT model of the same cell.
"""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVOR = re.compile(r"^(.*_ASAP7_75t_)(L|SL)$")


def read_modules(path):
    """Module name to its ordered ports and their directions."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
        name, port_text, body = match.groups()
        ports = [port.strip() for port in port_text.split(",") if port.strip()]
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
            kind, names = declaration.groups()
            names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", names)
            for port in names.split(","):
                if port.strip():
                    directions[port.strip()] = kind
        modules[name] = (ports, directions)
    return modules


def main(arguments):
    own_sequential = "--own-sequential" in arguments
    arguments = [argument for argument in arguments if argument != "--own-sequential"]
    if len(arguments) < 3:
        print(__doc__)
        return 2
    netlist_path, kit_dir, out_dir = arguments[:3]
    extras = arguments[3:]
    kit_dir = pathlib.Path(kit_dir)
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    kit = {}
    kit_paths = []
    for name in KIT_FILES:
        if own_sequential and "_SEQ_" in name:
            continue
        path = kit_dir / name
        if not path.is_file():
            print(f"FAIL: kit model {path} is missing")
            return 1
        kit_paths.append(path)
        kit.update(read_modules(path))
    extra = {}
    for path in extras:
        extra.update(read_modules(path))

    netlist = Netlist(netlist_path)
    wrappers = []
    missing = []
    for master in netlist.masters():
        if master in extra or master in kit:
            continue
        flavor = FLAVOR.match(master)
        base = f"{flavor.group(1)}R" if flavor else None
        if base not in kit:
            missing.append(master)
            continue
        ports, directions = kit[base]
        lines = [f"module {master} ({', '.join(ports)});"]
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base} base_cell ({connections});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))

    if missing:
        print(f"FAIL: no model for {len(missing)} cells: {' '.join(missing)}")
        return 1

    wrapper_path = out_dir / "flavor_wrappers.v"
    wrapper_path.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(wrappers) + "\n")
    files = [str(path) for path in kit_paths] + [str(wrapper_path)] + [str(path) for path in extras]
    (out_dir / "cells.f").write_text("\n".join(files) + "\n")
    print(f"{len(netlist.masters())} cell types, {len(wrappers)} of them wrapped around their RVT model")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
