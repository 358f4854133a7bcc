#!/usr/bin/env python3
"""Holds the netlist simulation of a planted copy to the fault simulator's prediction.

    planted.py compare --netlist NETLIST --faults FAULTS --classes CLASSES --ids IDS
                       --observed OBSERVED --reference REFERENCE --predicted PLANTED_RESPONSES
                       --stil PATTERNS.stil [--predicted-good RESPONSES] [--predicted-detected DETECTED]
                       [--mask MASK] [--cone-cap N] [--pulses N] [--shown N]
    planted.py run --netlist NETLIST --circuit DIR --classes CLASSES --selection SELECTION
                   --patterns PATTERNS.txt --stil PATTERNS.stil --out DIR [--copies K,K]
                   [--faultsim BIN] [--faultsim-option OPTION] [--threads N] [--pulses N]

OBSERVED is the replay's observed.txt of the copy or a responses file. REFERENCE is the
fault-free netlist's observed.txt or responses file, or the pattern STIL. The bits that MASK
(the pattern STIL or its responses file, and the STIL given as REFERENCE) leaves X are not
observed. The fault simulator's fault-free responses and its detected.txt are read beside
PLANTED_RESPONSES.
run plants every copy of a selection (plant.py select), predicts it with the fault simulator,
replays it on the netlist and compares, after a replay of the fault-free netlist that must pass.
"""

import argparse
import pathlib
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "atpg"))
import plant  # noqa: E402
import stil_patterns  # noqa: E402
from plant import Failure  # noqa: E402

DETECTED = ("capture", "chain")


def responses(path, stil, scratch, role):
    """A responses file as (header, flush, patterns), converting a replay dump or a STIL file."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"the {role} file {path} is missing")
    converted = pathlib.Path(scratch) / f"{role}.txt"
    if path.suffix == ".stil":
        folder = pathlib.Path(scratch) / role
        stil_patterns.read_stil(path, folder)
        converted = folder / "responses.txt"
    else:
        with open(path) as handle:
            first = handle.readline().split()
        if first and first[0] in ("setup", "strobe", "flushout", "preload", "unload", "replay"):
            if stil is None:
                raise Failure(f"the {role} file {path} is a replay dump, and reading it needs --stil")
            stil_patterns.observed_responses(stil, path, converted)
        else:
            converted = path
    try:
        return stil_patterns.read_responses(converted)
    except stil_patterns.FormatError as error:
        raise Failure(f"the {role} file {path}: {error}")


def line_up(files):
    header = files["reference"][0]
    for role, (other, flush, patterns) in files.items():
        if other["outputs"] != header["outputs"] or other["cells"] != header["cells"]:
            raise Failure(f"the {role} file has other outputs or scan cells than the reference")
    shapes = {role: [(index, edges) for index, edges, _, _ in patterns] for role, (_, _, patterns) in files.items()}
    for role, shape in shapes.items():
        if shape != shapes["reference"]:
            raise Failure(f"the {role} file has other patterns or pulse counts than the reference")
    if not shapes["reference"]:
        raise Failure("the reference holds no pattern")


def observation(design, faults, identifiers, chains, order, cap, shift, pulses=plant.PULSES):
    """For each fault: the output ports, scan cells and chains that its cone reaches."""
    count = len(set(chains.values()))
    seen = {}
    for identifier in identifiers:
        found = plant.cone(design, faults[identifier], cap, pulses)
        if found.open and len(identifiers) > 1:
            raise Failure(f"fault {identifier}: its cone passes {cap} cells, so it cannot share a copy")
        cells = {order[design.names[cell]] for cell in found.cells if design.names[cell] in order}
        seen[identifier] = {"open": found.open, "ports": set(found.ports), "cells": cells,
                            "chains": plant.chains_of(found, chains, count)}
    names = list(seen)
    for position, one in enumerate(names):
        for other in names[position + 1:]:
            for key in ("ports", "cells") + (("chains",) if shift else ()):
                if seen[one][key] & seen[other][key]:
                    raise Failure(f"faults {one} and {other} reach the same {key}, so their bits cannot be told apart")
    return seen


def owner(seen, kind, key):
    for identifier, reach in seen.items():
        if reach["open"] or key in reach[kind]:
            return identifier
    return None


def read_files(observed, reference, predicted, predicted_good, stil, mask=None):
    with tempfile.TemporaryDirectory() as scratch:
        files = {"reference": responses(reference, stil, scratch, "reference"),
                 "observed": responses(observed, stil, scratch, "observed"),
                 "predicted": responses(predicted, stil, scratch, "predicted"),
                 "predicted_good": responses(predicted_good, stil, scratch, "predicted_good")}
        if mask is not None:
            files["mask"] = responses(mask, stil, scratch, "mask")
    line_up(files)
    return files


def read_credits(path):
    """The fault simulator's own verdicts of a planted run: fault id to "pattern N" or "flush N"."""
    credits = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "detected" and fields[1].isdigit() and fields[2].isdigit():
            credits[int(fields[1])] = f"pattern {fields[2]}"
        elif len(fields) == 4 and fields[0] == "detected" and fields[2] == "flush" and fields[3].isdigit():
            credits[int(fields[1])] = f"flush {fields[3]}"
        elif fields:
            raise Failure(f"{path} line {number}: cannot read {line!r}")
    return credits


def compare(design, faults, classes, identifiers, files, stil, cap, shown, pulses=plant.PULSES, credits=None):
    """Report lines and True where every bit and every verdict agree. With credits, the fault
    simulator's own verdict on each planted fault must agree with its class too."""
    for identifier in identifiers:
        if identifier not in classes:
            raise Failure(f"fault {identifier} has no class")
    groups = {"shift" if faults[identifier]["group"] == "shift" else "capture" for identifier in identifiers}
    # a scan output stuck leaves every load intact, so it may share a copy with capture faults; the
    # unloads of its chain are then left out, and it is judged on the flush and the strobes
    ports_out = {}
    for identifier in identifiers:
        site = faults[identifier]["site"]
        if faults[identifier]["group"] != "shift":
            continue
        if site.startswith("scan_out["):
            ports_out[identifier] = site
        elif "/" in site:
            instance, pin = site.rsplit("/", 1)
            # any pin of the buffer that drives a scan output and nothing else
            position = design.index.get(instance)
            nets = design.out_nets[position] if position is not None else []
            if len(nets) == 1 and nets[0].startswith("scan_out[") and not design.loads.get(nets[0]) \
                    and len(design.netlist.instances[instance].pins) == 2:
                ports_out[identifier] = nets[0]
    mixed = len(groups) == 2
    if mixed and len(ports_out) != sum(1 for identifier in identifiers if faults[identifier]["group"] == "shift"):
        raise Failure("the copy mixes shift faults other than scan outputs with capture faults")
    shift = groups == {"shift"}
    chains = plant.scan_chains(design, stil)
    order = {}
    chain_of_position = []
    for number, chain in enumerate(stil_patterns_chains(stil)):
        for cell, _ in chain["cells"]:
            order[cell] = len(order)
            chain_of_position.append(number)
    if len(order) != files["reference"][0]["cells"]:
        raise Failure(f"{stil} has {len(order)} scan cells, the responses {files['reference'][0]['cells']}")
    seen = observation(design, faults, identifiers, chains, order, cap, shift, pulses)
    left_out = set()
    for identifier, port in ports_out.items():
        chain = int(port[len("scan_out["):-1]) if mixed else None
        if chain is None:
            continue
        left_out.add(chain)
        seen[identifier]["chains"] = {chain}
        seen[identifier]["ports"].add(port)
        for other in identifiers:
            if other != identifier and chain in seen[other]["chains"]:
                raise Failure(f"fault {other} reaches chain {chain}, whose unloads fault {identifier} hides")
    outputs = files["reference"][0]["outputs"]

    problems = []
    counts = {identifier: {"predicted": 0, "netlist": 0, "open": 0} for identifier in identifiers}
    compared = 0
    skipped = 0

    roles = ["reference", "observed", "predicted", "predicted_good"] + (["mask"] if "mask" in files else [])

    def judge(where, kind, key, reference, observed, predicted, good, care="1"):
        nonlocal compared
        if care == "X":
            return
        compared += 1
        if predicted != "X" and observed != predicted:
            problems.append(f"{where}: the copy gives {observed}, the fault simulator {predicted}")
        if good != "X" and reference != good:
            problems.append(f"{where}: the fault-free netlist gives {reference}, the fault simulator {good}")
        predicted_differs = "X" not in (predicted, good) and predicted != good
        netlist_differs = "X" not in (observed, reference) and observed != reference
        if not (predicted_differs or netlist_differs):
            return
        identifier = owner(seen, kind, key)
        if identifier is None:
            problems.append(f"{where}: a difference outside the cone of every planted fault "
                            f"(copy {observed}, fault-free {reference}, predicted {predicted}, {good})")
            return
        if predicted_differs:
            counts[identifier]["predicted"] += 1
        if netlist_differs:
            counts[identifier]["netlist" if "X" not in (predicted, good) else "open"] += 1

    reference_flush = files["reference"][1]
    if shift and reference_flush is None:
        raise Failure("the copy holds shift faults, and the reference has no flush")
    if reference_flush is not None:
        for role in roles:
            if files[role][1] is None:
                raise Failure(f"the {role} file has no flush")
        for chain in range(reference_flush["chains"]):
            streams = [files[role][1]["out"][chain] for role in roles]
            if len({len(stream) for stream in streams}) != 1:
                raise Failure(f"the flush streams of chain {chain} differ in length")
            for cycle, bits in enumerate(zip(*streams)):
                judge(f"flush chain {chain} cycle {cycle}", "chains", chain, *bits)

    # a shift fault also changes what the chains load, which the fault simulator does not model
    if shift:
        skipped = sum(len(strobes) * len(outputs) + len(unload) for _, _, strobes, unload in files["reference"][2])
    else:
        rows = zip(*(files[role][2] for role in roles))
        for row in rows:
            index = row[0][0]
            for pulse in range(row[0][1]):
                strobes = [pattern[2][pulse] for pattern in row]
                for position, bits in enumerate(zip(*strobes)):
                    judge(f"pattern {index} strobe {pulse} {outputs[position]}", "ports", outputs[position], *bits)
            unloads = [pattern[3] for pattern in row]
            for position, bits in enumerate(zip(*unloads)):
                if chain_of_position[position] in left_out:
                    skipped += 1
                    continue
                judge(f"pattern {index} unload cell {position}", "cells", position, *bits)

    for identifier in identifiers:
        found = counts[identifier]
        verdict = classes[identifier]
        if verdict in DETECTED:
            if found["predicted"] == 0 or found["netlist"] == 0:
                problems.append(f"fault {identifier} ({verdict}): {found['predicted']} differing bits predicted, "
                                f"{found['netlist']} in the netlist, where a detected fault needs one in each")
        elif found["predicted"] or found["netlist"]:
            problems.append(f"fault {identifier} ({verdict}): {found['predicted']} differing bits predicted, "
                            f"{found['netlist']} in the netlist, where an undetected fault shows none")
        if credits is None:
            continue
        # only the chain test credits a shift fault
        credit = credits.get(identifier)
        if credit and faults[identifier]["group"] == "shift" and not credit.startswith("flush"):
            credit = None
        if bool(credit) != (verdict in DETECTED):
            problems.append(f"fault {identifier} ({verdict}): the fault simulator's run of this copy "
                            + (f"credits it at {credit}" if credit else "does not credit it"))
        elif credit and found["predicted"] == 0:
            problems.append(f"fault {identifier}: the fault simulator credits it at {credit}, and its "
                            f"predicted responses differ in no observed bit of its cone")

    lines = [f"{'fault':>8} {'class':<11} {'predicted':>9} {'netlist':>8} {'open':>6}  site"]
    for identifier in identifiers:
        found = counts[identifier]
        lines.append(f"{identifier:>8} {classes[identifier]:<11} {found['predicted']:>9} {found['netlist']:>8} "
                     f"{found['open']:>6}  {faults[identifier]['site']} stuck-at {faults[identifier]['value']}")
    judged = "the flush" if shift else "the capture strobes, the unloads and the flush"
    lines.append(f"{compared} bits of {judged} compared" + (f", {skipped} pattern bits left out because a shift "
                                                            f"fault changes the loads" if shift else "")
                 + (f", {skipped} unload bits of chains {sorted(left_out)} left out behind a stuck scan output"
                    if left_out else ""))
    if compared == 0:
        problems.append("no bit was compared")
    for problem in problems[:shown]:
        lines.append(f"DISAGREE {problem}")
    if problems:
        lines.append(f"compare: FAIL, {len(problems)} disagreements")
    else:
        lines.append(f"compare: PASS, {len(identifiers)} planted faults agree with the fault simulator")
    return lines, not problems


def compare_main(arguments):
    parser = argparse.ArgumentParser(prog="planted.py compare")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--ids", required=True)
    parser.add_argument("--observed", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--predicted", required=True)
    parser.add_argument("--predicted-good")
    parser.add_argument("--predicted-detected")
    parser.add_argument("--mask")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--cone-cap", type=int, default=20000)
    parser.add_argument("--pulses", type=int, default=plant.PULSES)
    parser.add_argument("--shown", type=int, default=20)
    options = parser.parse_args(arguments)
    faults = plant.read_faults(options.faults)
    classes = plant.read_classes(options.classes, faults)
    identifiers = plant.read_ids(options.ids)
    good = options.predicted_good or str(pathlib.Path(options.predicted).parent / "responses.txt")
    mask = options.mask
    if mask is None and pathlib.Path(options.reference).suffix == ".stil":
        mask = options.reference
    files = read_files(options.observed, options.reference, options.predicted, good, options.stil, mask)
    detected = pathlib.Path(options.predicted_detected or pathlib.Path(options.predicted).parent / "detected.txt")
    credits = read_credits(detected) if detected.is_file() else None
    if options.predicted_detected and credits is None:
        raise Failure(f"{detected} is missing")
    design = plant.Design(options.netlist)
    lines, passed = compare(design, faults, classes, identifiers, files, options.stil, options.cone_cap,
                            options.shown, options.pulses, credits)
    print("\n".join(lines))
    return 0 if passed else 1


def run(command, log):
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    return status, time.time() - started


def run_main(arguments):
    parser = argparse.ArgumentParser(prog="planted.py run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--circuit", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--selection", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--copies")
    parser.add_argument("--faultsim", default=str(ROOT / "build/atpg/bin/faultsim"))
    parser.add_argument("--faultsim-option", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cone-cap", type=int, default=20000)
    parser.add_argument("--pulses", type=int, default=plant.PULSES)
    parser.add_argument("--shown", type=int, default=20)
    options = parser.parse_args(arguments)
    for name in ("netlist", "circuit", "classes", "selection", "patterns", "stil", "faultsim"):
        setattr(options, name, str(pathlib.Path(getattr(options, name)).resolve()))
    out = pathlib.Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    fault_path = pathlib.Path(options.circuit) / "faults.txt"
    for path in (options.netlist, fault_path, options.classes, options.selection, options.patterns, options.stil,
                 options.faultsim):
        if not pathlib.Path(path).is_file():
            raise Failure(f"{path} is missing")
    faults = plant.read_faults(fault_path)
    classes = plant.read_classes(options.classes, faults)
    copies = {}
    for number, line in enumerate(pathlib.Path(options.selection).read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "copy" or not all(field.isdigit() for field in fields[1:]):
            raise Failure(f"{options.selection} line {number}: cannot read {line!r}")
        copies[int(fields[1])] = [int(field) for field in fields[2:]]
    if options.copies:
        wanted = [int(item) for item in options.copies.split(",")]
        missing = [number for number in wanted if number not in copies]
        if missing:
            raise Failure(f"no copy {missing[0]} in {options.selection}")
        copies = {number: copies[number] for number in wanted}
    threads = f"THREADS={min(options.threads, 4)}"

    # fault-free netlist first: its replay must pass outright
    good = out / "good"
    status, seconds = run(["env", threads, "tools/replay.sh", options.netlist,
                           options.stil, str(good)], out / "good.log")
    print(f"fault-free replay: exit {status}, {seconds:.0f} s")
    if status != 0:
        raise Failure(f"the fault-free replay failed, see {out / 'good.log'}")
    reference = good / "observed_responses.txt"
    try:
        stil_patterns.observed_responses(options.stil, good / "observed.txt", reference)
    except stil_patterns.FormatError as error:
        raise Failure(f"the fault-free dump: {error}")

    command = [sys.executable, str(ROOT / "atpg/plant.py"), options.netlist, str(fault_path)]
    for number, identifiers in copies.items():
        command += [",".join(str(identifier) for identifier in identifiers), str(out / f"copy_{number}" / "sge.v")]
    status, seconds = run(command, out / "plant.log")
    print(f"planted {len(copies)} copies: exit {status}, {seconds:.0f} s")
    if status != 0:
        raise Failure(f"planting failed, see {out / 'plant.log'}")

    design = plant.Design(options.netlist)
    summary = [f"{'copy':>4} {'faults':>6} {'result':<6} {'faultsim':>8} {'replay':>6} {'compare':>7}  fault ids"]
    failed = 0
    for number, identifiers in copies.items():
        folder = out / f"copy_{number}"
        listed = ",".join(str(identifier) for identifier in identifiers)
        status, predict_seconds = run([options.faultsim, "--circuit", options.circuit, "--patterns", options.patterns,
                                       "--out", str(folder / "predicted"), "--threads", str(min(options.threads, 4)),
                                       "--plant", listed] + options.faultsim_option, folder / "faultsim.log")
        if status != 0:
            result, lines = "error", [f"compare: FAIL, the fault simulator exited {status}"]
            replay_seconds = compare_seconds = 0
        else:
            status, replay_seconds = run(["env", threads, "tools/planted_replay.sh", str(folder / "sge.v"), options.stil,
                                          str(folder / "replay")], folder / "replay.log")
            started = time.time()
            if status != 0:
                result, lines = "error", [f"compare: FAIL, the replay exited {status}"]
            else:
                try:
                    files = read_files(folder / "replay/observed.txt", reference,
                                       folder / "predicted/planted_responses.txt",
                                       folder / "predicted/responses.txt", options.stil, good / "responses.txt")
                    credits = read_credits(folder / "predicted/detected.txt")
                    lines, passed = compare(design, faults, classes, identifiers, files, options.stil,
                                            options.cone_cap, options.shown, options.pulses, credits)
                    result = "pass" if passed else "FAIL"
                except Failure as failure:
                    result, lines = "error", [f"compare: FAIL, {failure}"]
            compare_seconds = time.time() - started
        (folder / "compare.txt").write_text("\n".join(lines) + "\n")
        failed += result != "pass"
        summary.append(f"{number:>4} {len(identifiers):>6} {result:<6} {predict_seconds:>8.0f} {replay_seconds:>6.0f} "
                       f"{compare_seconds:>7.0f}  {listed}")
        print(summary[-1])
        if result != "pass":
            print("\n".join(line for line in lines if line.startswith(("DISAGREE", "compare:"))))
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"planted copies: {'PASS' if not failed else 'FAIL'}, {len(copies) - failed} of {len(copies)} agree, "
          f"see {out / 'summary.txt'}")
    return 1 if failed else 0


def stil_patterns_chains(stil):
    from stil_view import read_chains
    return list(read_chains(stil).values())


def main():
    commands = {"compare": compare_main, "run": run_main}
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        print(__doc__)
        return 2
    return commands[sys.argv[1]](sys.argv[2:])


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"compare: FAIL, {failure}")
        sys.exit(1)
