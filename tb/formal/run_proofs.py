#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl"


@dataclass
class Edit:
    path: str
    old: str
    new: str


@dataclass
class Variant:
    label: str
    expect: str
    mutation: list
    task: str = "prove"


@dataclass
class Proof:
    name: str
    survivor: str
    sources: list
    mutants: dict
    hooks: list
    harness: list
    tool: str
    variants: list = field(default_factory=list)
    prepare: object = None


def fail(message):
    print(f"formal: ERROR {message}", flush=True)
    sys.exit(1)


def apply_edit(text, edit):
    count = text.count(edit.old)
    if count != 1:
        fail(f"{edit.path}: expected the text {edit.old!r} once, found it {count} times")
    return text.replace(edit.old, edit.new)


def rename_modules(text, renames):
    for old, new in renames.items():
        text = re.sub(rf"\b{old}\b", new, text)
    return text


def build(proof, variant, workdir):
    if workdir.exists():
        shutil.rmtree(workdir)
    (workdir / "rtl").mkdir(parents=True)
    (workdir / "mutant").mkdir()

    # Copy the RTL and hook the check into the copy
    for name in proof.sources:
        text = (RTL / name).read_text()
        for edit in proof.hooks:
            if edit.path == name:
                text = apply_edit(text, edit)
        (workdir / "rtl" / name).write_text(text)

    # Make the mutated copies
    stray = [edit.path for edit in variant.mutation if edit.path not in proof.mutants]
    if stray:
        fail(f"{proof.name}/{variant.label}: no mutated copy of {', '.join(stray)}")
    for name, renames in proof.mutants.items():
        text = (RTL / name).read_text()
        for edit in variant.mutation:
            if edit.path == name:
                text = apply_edit(text, edit)
        text = rename_modules(text, renames)
        (workdir / "mutant" / f"{Path(name).stem}_mutant.sv").write_text(text)

    for name in proof.harness:
        shutil.copy(HERE / name, workdir / name)

    if proof.prepare:
        proof.prepare(workdir)


def run(command, workdir, timeout):
    # Run in its own process group, so that a time-out also ends the solvers below it
    process = subprocess.Popen(command, cwd=workdir, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise
    return process.returncode, output


def run_sby(proof, variant, workdir, timeout):
    _, output = run(["sby", "-f", f"{proof.name}.sby", variant.task], workdir, timeout)
    (workdir / "sby.log").write_text(output)
    match = re.search(r"DONE \((PASS|FAIL), rc=\d+\)", output)
    return match.group(1) if match else "UNDECIDED"


def run_yosys(proof, variant, workdir, timeout):
    code, output = run(["yosys", "-q", "-l", "yosys.log", "-s", f"{proof.name}.ys"], workdir,
                       timeout)
    log = (workdir / "yosys.log").read_text() if (workdir / "yosys.log").exists() else output
    if code == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        return "PASS"
    if "SAT proof finished - model found: FAIL!" in log:
        return "FAIL"
    return "UNDECIDED"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="proofs to run, all by default")
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for tool in ("yosys", "sby", "yosys-abc", "yosys-smtbmc", "yices-smt2"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    selected = [proof for proof in PROOFS if not args.names or proof.name in args.names]
    unknown = set(args.names) - {proof.name for proof in PROOFS}
    if unknown:
        fail(f"no proof named {', '.join(sorted(unknown))}")

    results = []
    for proof in selected:
        print(f"formal: {proof.name} ({proof.survivor})", flush=True)
        for variant in proof.variants:
            workdir = Path(args.out) / proof.name / variant.label
            build(proof, variant, workdir)
            started = time.time()
            runner = run_sby if proof.tool == "sby" else run_yosys
            try:
                outcome = runner(proof, variant, workdir, args.timeout)
            except subprocess.TimeoutExpired:
                outcome = "TIMEOUT"
            seconds = time.time() - started
            good = outcome == variant.expect
            kind = "proof" if variant.expect == "PASS" else "self-check"
            verdict = "ok" if good else "WRONG"
            print(f"formal:   {kind:<10} {variant.label:<13} {outcome:<9} expected {variant.expect:<4}"
                  f" {seconds:6.1f} s  {verdict}  {workdir}", flush=True)
            results.append(good)

    passed = sum(results)
    print(f"formal: {passed} passed, {len(results) - passed} failed")
    return 0 if all(results) and results else 1


# Survivor 17, stage 2 of the START_REFUSED event synchronizer inverted
# The copy of sync_bit inverts its output only where the register port's copy asks for it.
SYNC_INVERT = [
    Edit("sync_bit.sv", "module sync_bit (", "module sync_bit_mutant #(parameter bit INVERT = 1'b0) ("),
    Edit("sync_bit.sv", "assign q = stage2;", "assign q = INVERT ? ~stage2 : stage2;"),
]
EVENT_SYNC_2 = Edit("register_port.sv", "begin : g_event_sync\n    sync_bit u_sync (",
                    "begin : g_event_sync\n    sync_bit_mutant #(.INVERT(index == 2)) u_sync (")

# Survivor 22, bit 0 of retire_value's negative saturation value stuck at 1
SATURATION_LOW = Edit("rotation_lane.sv", "return 12'h800;", "return 12'h801;")
SATURATION_HIGH = Edit("rotation_lane.sv", "return 12'h7ff;", "return 12'h7fe;")


def extract_retire_value(workdir):
    # Take the function out of each copy of the lane for the wrappers
    for folder, source, header in (("rtl", "rotation_lane.sv", "retire_value_rtl.svh"),
                                   ("mutant", "rotation_lane_mutant.sv", "retire_value_mutant.svh")):
        text = (workdir / folder / source).read_text()
        match = re.search(r"^ *function automatic logic \[11:0\] retire_value\(.*?endfunction\n",
                          text, re.S | re.M)
        if not match:
            fail(f"{folder}/{source}: retire_value not found")
        (workdir / folder / header).write_text(match.group(0))


# Survivor 94, '2'(c) <= next_nc' stuck at 1 in the scheduler's interlock
# The compare is set to 1 for every column, which covers the drawn column whichever it is.
INTERLOCK = "if (2'(c) <= next_nc && column_wait[c] > 5'(2 * c)) begin"
INTERLOCK_ALL = Edit("lane_scheduler.sv", INTERLOCK, "if (1'b1 && column_wait[c] > 5'(2 * c)) begin")
INTERLOCK_TIGHT = Edit("lane_scheduler.sv", INTERLOCK,
                       "if (1'b1 && column_wait[c] > 5'(2 * c) - 5'(c == 3)) begin")

# Survivor 106, reset value of the snapshot receiver's req_seen_q inverted
RECEIVER_RESET = Edit("handshake_receiver.sv", "req_seen_q <= 1'b1;", "req_seen_q <= 1'b0;")

REGISTER_PORT_SOURCES = ["triglav_pkg.sv", "sync_bit.sv", "reset_sync.sv", "handshake_sender.sv",
                         "handshake_receiver.sv", "register_port.sv"]

PROOFS = [
    Proof(
        name="event_sync",
        survivor="survivor 17, stage 2 of the START_REFUSED event synchronizer inverted",
        sources=REGISTER_PORT_SOURCES,
        mutants={"sync_bit.sv": {}, "register_port.sv": {"register_port": "register_port_mutant"}},
        hooks=[],
        harness=["event_sync.sby", "environment.sv", "event_sync.sv"],
        tool="sby",
        variants=[
            Variant("prove", "PASS", SYNC_INVERT + [EVENT_SYNC_2]),
            Variant("from_start", "FAIL", SYNC_INVERT + [EVENT_SYNC_2], task="from_start"),
        ],
    ),
    Proof(
        name="retire_value",
        survivor="survivor 22, bit 0 of retire_value's negative saturation value stuck at 1",
        sources=["rotation_lane.sv"],
        mutants={"rotation_lane.sv": {"rotation_lane": "rotation_lane_mutant"}},
        hooks=[],
        harness=["retire_value.ys", "retire_value.sv"],
        tool="yosys",
        prepare=extract_retire_value,
        variants=[
            Variant("prove", "PASS", [SATURATION_LOW]),
            Variant("positive_arm", "FAIL", [SATURATION_HIGH]),
        ],
    ),
    Proof(
        name="interlock",
        survivor="survivor 94, '2'(c) <= next_nc' stuck at 1 in the scheduler's interlock",
        sources=["triglav_pkg.sv", "clock_gate.sv", "lane_scheduler.sv"],
        mutants={"lane_scheduler.sv": {"lane_scheduler": "lane_scheduler_mutant"}},
        hooks=[],
        harness=["interlock.sby", "icg_model.sv", "interlock.sv"],
        tool="sby",
        variants=[
            Variant("prove", "PASS", [INTERLOCK_ALL]),
            Variant("tight_bound", "FAIL", [INTERLOCK_TIGHT], task="tight_bound"),
        ],
    ),
    Proof(
        name="snapshot_reset",
        survivor="survivor 106, reset value of the snapshot receiver's req_seen_q inverted",
        sources=REGISTER_PORT_SOURCES,
        mutants={"handshake_receiver.sv": {"handshake_receiver": "handshake_receiver_mutant"}},
        hooks=[Edit("register_port.sv", "handshake_receiver u_snapshot_receiver (",
                    "snapshot_receiver_pair u_snapshot_receiver (")],
        harness=["snapshot_reset.sby", "environment.sv", "snapshot_reset.sv"],
        tool="sby",
        variants=[
            Variant("prove", "PASS", [RECEIVER_RESET]),
            Variant("short_reset", "FAIL", [RECEIVER_RESET], task="short_reset"),
        ],
    ),
]


if __name__ == "__main__":
    sys.exit(main())
