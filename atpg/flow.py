#!/usr/bin/env python3
"""Stuck-at coverage run of a netlist: fault list, capture test patterns, generated
patterns, redundancy proofs, the pattern view and its fault simulation as read back.

    flow.py NETLIST STIL OUT_DIR [--capture-data DIR] [--threads N] [--seed S]
            [--capture-count N] [--proof-ms M] [--proof-total S] [--generate-ms M] [--sram-count N]

Every step writes into OUT_DIR and its run time to OUT_DIR/times.txt.
"""

import argparse
import pathlib
import random
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent


def run(command, log, times, step):
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - start
    with open(times, "a") as record:
        record.write(f"{step} {elapsed:.1f}\n")
    if status != 0:
        print(f"FAIL: {step} exited {status}, see {log}")
        print(pathlib.Path(log).read_text()[-2000:])
        sys.exit(1)
    print(f"{step}: {elapsed:.1f} s")


def read_faults(path):
    faults = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "fault":
            faults[int(words[1])] = {"site": words[2], "value": int(words[3]), "group": words[4],
                                     "members": int(words[5])}
    return faults


def read_detected(path):
    detected = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "detected":
            detected[int(words[1])] = "chain" if words[2] == "flush" else "capture"
    return detected


def merge_patterns(sources, out):
    """Concatenates patterns files that share one header, renumbering the patterns."""
    header, body, index = None, [], 0
    for source in sources:
        lines = pathlib.Path(source).read_text().splitlines()
        head = [line for line in lines if line.split()[:1] in (["inputs"], ["outputs"], ["cells"])]
        if header is None:
            header = head
        elif head != header:
            raise SystemExit(f"FAIL: {source} has another header than {sources[0]}")
        for line in lines:
            words = line.split()
            if words and words[0] == "pattern":
                body.append(f"pattern {index} {words[2]}")
                index += 1
            elif words and words[0] in ("load", "apply"):
                body.append(line)
    pathlib.Path(out).write_text("\n".join(header + body) + "\n")
    return index


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("stil")
    parser.add_argument("out")
    parser.add_argument("--capture-data", required=True)
    parser.add_argument("--capture-count", type=int, default=0)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1450)
    parser.add_argument("--generate-ms", type=int, default=2000)
    parser.add_argument("--generate-total", type=int, default=1200)
    parser.add_argument("--proof-ms", type=int, default=10000)
    parser.add_argument("--proof-total", type=int, default=1200)
    parser.add_argument("--sram-count", type=int, default=32)
    parser.add_argument("--extra-masks", type=int, default=1000000)
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    times = out / "times.txt"
    times.write_text("")
    binaries = ROOT / "build" / "atpg" / "bin"
    threads = str(options.threads)

    # fault list
    run(["python3", HERE / "circuit.py", options.netlist, options.stil, out], out / "circuit.log", times, "fault list")
    faults = read_faults(out / "faults.txt")

    # the capture test's patterns, simulated and compacted
    run(["python3", HERE / "capture_patterns.py", out, options.capture_data, out / "capture.txt",
         "--count", options.capture_count], out / "capture.log", times, "capture test patterns")
    run([binaries / "faultsim", "--circuit", out, "--patterns", out / "capture.txt", "--out", out / "random",
         "--threads", threads, "--keep"], out / "random.log", times, "fault simulation of the capture test")
    detected = read_detected(out / "random" / "detected.txt")

    # generated patterns for what remains
    remaining = [fault for fault, entry in faults.items()
                 if fault not in detected and entry["group"] == "capture"]
    (out / "targets.txt").write_text("".join(f"{fault}\n" for fault in remaining))
    run([binaries / "generate", "generate", "--circuit", out, "--targets", out / "targets.txt",
         "--out", out / "generated.txt", "--seed", options.seed, "--per-fault-ms", options.generate_ms,
         "--total-s", options.generate_total, "--threads", threads, "--status", out / "generated_status.txt"],
        out / "generate.log", times, "test generation")
    run([binaries / "generate", "sram", "--circuit", out, "--out", out / "sram.txt", "--count", options.sram_count,
         "--seed", options.seed], out / "sram.log", times, "sram write and read patterns")
    run([binaries / "generate", "sram", "--circuit", out, "--out", out / "sram4.txt", "--count", 3 * options.sram_count,
         "--pulses", "4", "--seed", options.seed + 1], out / "sram4.log", times, "sram patterns of four pulses")
    total = merge_patterns([out / "random" / "kept.txt", out / "generated.txt", out / "sram.txt", out / "sram4.txt"],
                           out / "candidates.txt")
    print(f"{total} candidate patterns")
    run([binaries / "faultsim", "--circuit", out, "--patterns", out / "candidates.txt", "--out", out / "final",
         "--threads", threads, "--keep", "--flush"], out / "final.log", times, "fault simulation of every candidate")
    detected = read_detected(out / "final" / "detected.txt")

    # redundancy proofs for what no pattern detects
    unproven = [fault for fault, entry in faults.items()
                if fault not in detected and entry["group"] == "capture"]
    (out / "proof_targets.txt").write_text("".join(f"{fault}\n" for fault in unproven))
    run([binaries / "generate", "prove", "--circuit", out, "--targets", out / "proof_targets.txt",
         "--out", out / "proofs.txt", "--per-fault-ms", options.proof_ms, "--total-s", options.proof_total,
         "--threads", threads], out / "prove.log", times, "redundancy proofs")

    # the pattern view, read back, and its fault simulation with the file's masks
    run(["python3", HERE / "stil_patterns.py", "write", options.stil, out / "final" / "kept.txt",
         out / "final" / "kept_responses.txt", out / "sge_patterns.stil"], out / "write.log", times, "pattern view")
    run(["python3", HERE / "stil_patterns.py", "read", out / "sge_patterns.stil", out / "readback"],
        out / "read.log", times, "pattern view read back")
    run([binaries / "faultsim", "--circuit", out, "--patterns", out / "readback" / "patterns.txt",
         "--mask", out / "readback" / "responses.txt", "--out", out / "coverage", "--threads", threads, "--flush-faults"],
        out / "coverage.log", times, "fault simulation of the file as read back")
    status = subprocess.run(["python3", HERE / "classes.py", out, out / "coverage" / "detected.txt", out / "proofs.txt",
                             out / "classes.txt"], capture_output=True, text=True)
    (out / "classes.log").write_text(status.stdout + status.stderr)
    print(status.stdout, end="")
    if status.returncode == 1:
        return 1

    # an extra mask must lower the figure
    run(["python3", HERE / "stil_patterns.py", "mask", out / "sge_patterns.stil", out / "masked.stil", options.extra_masks],
        out / "masked_write.log", times, "pattern view with extra masks")
    run(["python3", HERE / "stil_patterns.py", "read", out / "masked.stil", out / "masked"],
        out / "masked_read.log", times, "masked view read back")
    run([binaries / "faultsim", "--circuit", out, "--patterns", out / "masked" / "patterns.txt",
         "--mask", out / "masked" / "responses.txt", "--out", out / "masked_coverage", "--threads", threads, "--flush"],
        out / "masked_coverage.log", times, "fault simulation of the masked view")
    # the extra masks lie outside the chain test, so the flush's detections stand as read back
    flush_lines = [[line for line in (folder / "responses.txt").read_text().splitlines() if line.startswith("flush")]
                   for folder in (out / "readback", out / "masked")]
    if flush_lines[0] != flush_lines[1] or not flush_lines[0]:
        print("FAIL: the masked view's chain test differs from the view's")
        return 1
    full = sum(1 for kind in read_detected(out / "coverage" / "detected.txt").values() if kind == "capture")
    fewer = sum(1 for kind in read_detected(out / "masked_coverage" / "detected.txt").values() if kind == "capture")
    with open(out / "masked.txt", "w") as record:
        record.write(f"detected by the capture patterns with the file's masks {full}, "
                     f"with {options.extra_masks} more masked bits {fewer}\n")
    if fewer >= full:
        print(f"FAIL: {options.extra_masks} extra masked bits left {fewer} faults detected, not fewer than {full}")
        return 1
    print(f"extra masks: {full} faults detected by the capture patterns with the file's masks, "
          f"{fewer} with {options.extra_masks} more bits masked")
    return status.returncode


if __name__ == "__main__":
    sys.exit(main())
