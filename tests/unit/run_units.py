#!/usr/bin/env python3
"""Runs the unit testbenches, then runs each once more on a broken input,
where it must fail.

    python3 tests/unit/run_units.py [--build build/unit] [--only NAME ..]
        [--simulator-command 'CMD {filelist} {top} {plusargs}']

By default each testbench is built and run with Verilator. A simulator
command given instead is run from the repository root with the file list,
the top module and the plusargs filled in, and must print the testbench's
own PASS line.
"""

import argparse
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODELS = "tests/models"

BENCHES = {
    "spline_weights": {
        "files": ["rtl/spline_weights.sv", "rtl/clock_gate.sv", f"{MODELS}/ICGx1_ASAP7_75t_R.v"],
        "vectors": "tests/cases/unit/spline_vectors.hex",
    },
    "force_finish": {
        "files": ["rtl/force_finish.sv"],
        "vectors": "tests/cases/unit/finish_vectors.hex",
    },
    "axil_regs": {
        "files": ["rtl/axil_regs.sv", "rtl/clock_gate.sv", f"{MODELS}/ICGx1_ASAP7_75t_R.v"],
    },
    "sram_256x64": {
        "files": ["tests/unit/sram_wrapper_checks.sv", "rtl/sram_256x64.sv", "rtl/clock_gate.sv",
                  f"{MODELS}/ICGx1_ASAP7_75t_R.v", f"{MODELS}/fakeram_256x64.v"],
        "open_gate": "rtl/sram_256x64.sv",
    },
    "sram_256x128": {
        "files": ["tests/unit/sram_wrapper_checks.sv", "rtl/sram_256x128.sv", "rtl/clock_gate.sv",
                  f"{MODELS}/ICGx1_ASAP7_75t_R.v", f"{MODELS}/fakeram_256x128.v"],
        "open_gate": "rtl/sram_256x128.sv",
    },
    "clock_reset": {
        "files": ["rtl/clock_reset.sv", "rtl/clock_divider.sv", "rtl/reset_sync.sv",
                  f"{MODELS}/BUFx4_ASAP7_75t_R.v", f"{MODELS}/INVx1_ASAP7_75t_R.v",
                  f"{MODELS}/AO22x2_ASAP7_75t_R.v"],
    },
}


def broken_vectors(source, target):
    """Copies a vector file with one bit of an expected field of its second line
    inverted; every testbench uses that line."""
    lines = (ROOT / source).read_text().splitlines()
    index = 1
    fields = lines[index].split()
    last = fields[-1]
    fields[-1] = f"{int(last, 16) ^ 1:0{len(last)}x}"
    lines[index] = " ".join(fields)
    target.write_text("\n".join(lines) + "\n")


GATE_ENABLE = ".enable      (macro_enable),"
OPEN_GATE = ".enable      (1'b1),"
OPEN_GATE_MESSAGE = "macro clock edges, enable 0"


def open_gate_copy(source, target):
    """Copies an SRAM wrapper with its clock gate's enable tied high, so that
    the macro sees every clock edge. The wrapper's own assertions are left
    out of the copy, because they would stop the run first, and the copy
    must be caught by the testbench's edge check."""
    text = (ROOT / source).read_text()
    if text.count(GATE_ENABLE) != 1:
        return False
    lines = [line for line in text.replace(GATE_ENABLE, OPEN_GATE).splitlines() if "assert property" not in line]
    target.write_text("\n".join(lines) + "\n")
    return True


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    text = pathlib.Path(log).read_text(errors="replace")
    passed = result.returncode == 0 and any(line.strip() == "PASS" for line in text.splitlines())
    return passed


def build_verilator(name, files, folder, label=None):
    top = f"{name}_tb"
    label = label or name
    sources = [f"tests/unit/{top}.sv"] + files
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", top,
               "-Mdir", str(folder / label), "-o", top] + sources
    with open(folder / f"{label}.build.log", "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return None
    return [str(folder / label / top)]


def simulator_command(template, name, files, folder, plusargs, label=None):
    top = f"{name}_tb"
    filelist = folder / f"{label or name}.f"
    filelist.write_text("\n".join([f"tests/unit/{top}.sv"] + files) + "\n")
    return shlex.split(template.format(filelist=filelist, top=top, plusargs=" ".join(plusargs)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=str(ROOT / "build" / "unit"))
    parser.add_argument("--only", nargs="*", default=sorted(BENCHES))
    parser.add_argument("--simulator-command")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for name in arguments.only:
        bench = BENCHES[name]
        files = bench["files"]
        broken_files = files
        fault = []
        reason = None
        if "vectors" in bench:
            broken = folder / f"{name}_broken.hex"
            broken_vectors(bench["vectors"], broken)
            fault = [f"+vectors={broken}"]
        elif "open_gate" in bench:
            broken = folder / f"{name}_open_gate.sv"
            if not open_gate_copy(bench["open_gate"], broken):
                print(f"{name}: {bench['open_gate']} has no single '{GATE_ENABLE}' to break")
                failed += 2
                continue
            broken_files = [str(broken) if file == bench["open_gate"] else file for file in files]
            reason = OPEN_GATE_MESSAGE
        else:
            fault = ["+inject_fault"]

        if arguments.simulator_command:
            good = simulator_command(arguments.simulator_command, name, files, folder, [])
            bad = simulator_command(arguments.simulator_command, name, broken_files, folder, fault,
                                    f"{name}.fault")
        else:
            binary = build_verilator(name, files, folder)
            if binary is None:
                print(f"{name}: build failed, see {folder / (name + '.build.log')}")
                failed += 2
                continue
            good = binary
            bad = binary + fault
            if broken_files is not files:
                bad = build_verilator(name, broken_files, folder, f"{name}.fault")
                if bad is None:
                    print(f"{name}: build of the broken copy failed, see {folder / (name + '.fault.build.log')}")
                    failed += 1

        if run(good, folder / f"{name}.log"):
            print(f"{name}: passed")
            passed += 1
        else:
            print(f"{name}: FAILED, see {folder / (name + '.log')}")
            failed += 1

        if bad is None:
            continue
        fault_log = folder / f"{name}.fault.log"
        if run(bad, fault_log):
            print(f"{name}: passed a broken input, so its checks do not work")
            failed += 1
        elif reason and reason not in fault_log.read_text(errors="replace"):
            print(f"{name}: failed on a broken input, but without '{reason}', see {fault_log}")
            failed += 1
        else:
            print(f"{name}: failed on a broken input, as it must")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
