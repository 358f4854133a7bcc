#!/usr/bin/env python3
"""The stuck-at checks of continuous integration, on the placed netlist beside the capture test.

    ci.py NETLIST STIL CAPTURE_DIR OUT_DIR [--patterns N] [--threads N] [--seed S]

CAPTURE_DIR is the capture test's run folder (data/ and layout.trace). The fault
simulator's fault-free responses to the first N of its patterns must agree with
the trace, and one netlist copy with one planted fault of each class must give
the fault simulator's prediction bit for bit.
"""

import argparse
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent


sys.path.insert(0, str(HERE))
from flow import read_detected as detected, run  # noqa: E402
import plant  # noqa: E402
import planted  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("stil")
    parser.add_argument("capture")
    parser.add_argument("out")
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1450)
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    capture = pathlib.Path(options.capture)
    binary = ROOT / "build" / "atpg" / "bin" / "faultsim"
    generator = ROOT / "build" / "atpg" / "bin" / "generate"
    threads = str(options.threads)
    steps = out / "times.txt"
    steps.write_text("")

    # fault list, the capture test's first patterns and their fault-free responses against its trace
    run(["python3", HERE / "circuit.py", options.netlist, options.stil, out], out / "circuit.log", steps, "fault list")
    run(["python3", HERE / "capture_patterns.py", out, capture / "data", out / "patterns.txt",
         "--count", options.patterns], out / "patterns.log", steps, "capture test patterns")
    run([binary, "--circuit", out, "--patterns", out / "patterns.txt", "--out", out / "simulation",
         "--threads", threads, "--flush"], out / "simulation.log", steps, "fault simulation")
    run(["python3", HERE / "trace_agreement.py", out / "simulation" / "responses.txt", capture / "layout.trace",
         "--patterns", options.patterns], out / "agreement.log", steps, "agreement with the capture test's trace")
    print((out / "agreement.log").read_text().strip().splitlines()[0])

    # one fault of each class: drawn from the fault list, classed by simulation, flush and proof
    faults = {}
    for line in (out / "faults.txt").read_text().splitlines():
        words = line.split()
        if words and words[0] == "fault":
            faults[int(words[1])] = (words[2], int(words[3]), words[4])
    found = detected(out / "simulation" / "detected.txt")
    draw = random.Random(options.seed)
    # a stuck scan output leaves the loads intact, so it can share the copy with capture faults
    design = plant.Design(options.netlist)
    buffers = {design.names[position]: net for net, (position, pin, _) in design.driver.items()
               if net.startswith("scan_out[") and not design.loads.get(net)
               and len(design.netlist.instances[design.names[position]].pins) == 2}
    shift = sorted(fault for fault, (site, _, group) in faults.items()
                   if group == "shift" and (site.startswith("scan_out[") or site.rsplit("/", 1)[0] in buffers))
    chain_candidates = draw.sample(shift, min(16, len(shift)))
    (out / "chain_targets.txt").write_text("".join(f"{fault}\n" for fault in chain_candidates))
    run([binary, "--circuit", out, "--patterns", out / "patterns.txt", "--out", out / "flush",
         "--threads", threads, "--flush-faults", "--targets", out / "chain_targets.txt"],
        out / "flush.log", steps, "chain test of the drawn scan-path faults")
    flushed = detected(out / "flush" / "detected.txt")
    missed = sorted(fault for fault, (_, _, group) in faults.items() if group == "capture" and fault not in found)
    proof_candidates = draw.sample(missed, min(400, len(missed)))
    (out / "proof_targets.txt").write_text("".join(f"{fault}\n" for fault in proof_candidates))
    run([generator, "prove", "--circuit", out, "--targets", out / "proof_targets.txt", "--out", out / "proofs.txt",
         "--per-fault-ms", "10000", "--total-s", "300", "--threads", threads], out / "prove.log", steps,
        "redundancy proofs of drawn faults")
    proofs = {}
    for line in (out / "proofs.txt").read_text().splitlines():
        words = line.split()
        if words and words[0] == "proof":
            proofs[int(words[1])] = words[2]

    classes = {}
    for fault in sorted(found):
        if found[fault] == "capture":
            classes[fault] = "capture"
    for fault in chain_candidates:
        if flushed.get(fault) == "chain":
            classes[fault] = "chain"
    for fault, (_, _, group) in faults.items():
        if group.startswith("tied"):
            classes[fault] = "tied"
    for fault, answer in proofs.items():
        classes[fault] = "redundant" if answer == "redundant" else "undetected" if answer == "testable" else None
    classes = {fault: kind for fault, kind in classes.items() if kind}
    kinds = ("capture", "chain", "tied", "redundant", "undetected")
    members = {kind: sorted(fault for fault, value in classes.items() if value == kind) for kind in kinds}
    print("candidates by class: " + ", ".join(f"{kind} {len(members[kind])}" for kind in kinds))
    if min(len(faults_of) for faults_of in members.values()) == 0:
        print("FAIL: a class has no candidate fault")
        return 1

    # one fault of each class, drawn again until their cones do not meet and they share one copy
    run(["python3", HERE / "stil_patterns.py", "write", options.stil, out / "patterns.txt",
         out / "simulation" / "responses.txt", out / "patterns.stil"], out / "write.log", steps, "pattern view")
    listed = plant.read_faults(out / "faults.txt")
    chains = plant.scan_chains(design, options.stil)
    order = {}
    for chain in planted.stil_patterns_chains(options.stil):
        for cell, _ in chain["cells"]:
            order[cell] = len(order)
    # the capture test's patterns take at most two pulses, so the cones are followed over two
    pulses = max(int(line.split()[2]) for line in (out / "patterns.txt").read_text().splitlines()
                 if line.startswith("pattern "))
    # one class after another, each drawn until its cone meets none of those chosen before
    chosen = {}
    reason = "none"
    for kind in ("chain",) + tuple(kind for kind in kinds if kind != "chain"):
        for attempt in range(60):
            candidate = draw.choice(members[kind])
            identifiers = list(chosen.values()) + [candidate]
            try:
                seen = planted.observation(design, listed, identifiers, chains, order, 20000, False, pulses)
            except plant.Failure as failure:
                reason = str(failure)
                continue
            site = faults[chosen.get("chain", candidate)][0]
            port = site if site.startswith("scan_out[") else buffers[site.rsplit("/", 1)[0]]
            stuck_chain = int(port[len("scan_out["):-1])
            if kind != "chain" and stuck_chain in seen[candidate]["chains"]:
                reason = f"fault {candidate} reaches chain {stuck_chain}"
                continue
            chosen[kind] = candidate
            break
        else:
            print(f"FAIL: sixty draws gave no {kind} fault whose cone meets no other, the last as {reason}")
            return 1
    identifiers = [chosen[kind] for kind in kinds]
    (out / "classes.txt").write_text("".join(f"class {chosen[kind]} {kind}\n" for kind in kinds))
    (out / "selection.txt").write_text("copy 0 " + " ".join(str(fault) for fault in identifiers) + "\n")
    print("planted: " + ", ".join(f"{kind} {chosen[kind]} {faults[chosen[kind]][0]} s-a-{faults[chosen[kind]][1]}"
                                  for kind in kinds))
    run(["python3", HERE / "planted.py", "run", "--netlist", options.netlist, "--circuit", out, "--classes",
         out / "classes.txt", "--selection", out / "selection.txt", "--patterns", out / "patterns.txt",
         "--stil", out / "patterns.stil", "--out", out / "planted", "--threads", threads, "--pulses", pulses],
        out / "planted.log", steps, "planted copy against the fault simulator")
    print((out / "planted.log").read_text().strip().splitlines()[-1])
    print("stuck-at ci: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
