#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist through every chain."""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models as models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/triglav_bfd/base"
CHAINS = 16
PHASES = 4
MAX_JOBS = 3



def fail(message):
    print(f"SCAN FAIL: {message}", flush=True)
    sys.exit(1)








def read_description(path):
    """Check the chain description and return one row per chain."""
    if not path.is_file():
        fail(f"chain description {path} is missing")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"chain description {path} is not JSON: {error}")
    chains = data.get("chains") if isinstance(data, dict) else data
    if not isinstance(chains, list) or len(chains) != CHAINS:
        fail(f"chain description {path} does not list {CHAINS} chains")
    rows = {}
    for chain in chains:
        try:
            index = int(chain["index"])
            port_in = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"])
            port_out = re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"])
            clock = re.fullmatch(r"scan_clk(\d)", chain["clock"])
            length = int(chain["length"])
            polarity = chain["polarity"]
        except (KeyError, TypeError, ValueError) as error:
            fail(f"chain entry {chain} in {path} cannot be read: {error}")
        if not (port_in and port_out and clock) or polarity not in ("inverting", "non-inverting"):
            fail(f"chain entry {chain} in {path} has an unknown port, clock or polarity")
        phase = int(clock.group(1))
        if index in rows or not 0 <= index < CHAINS or length < 1 or phase >= PHASES:
            fail(f"chain entry {chain} in {path} is out of range or repeated")
        # The scan constraints put chains 4p to 4p + 3 on scan_clkp
        if phase != index // (CHAINS // PHASES):
            fail(f"chain {index} is on {chain['clock']}, but the scan constraints give "
                 f"scan_clk{index // (CHAINS // PHASES)}")
        rows[index] = (index, int(port_in.group(1)), int(port_out.group(1)), phase, length,
                       1 if polarity == "inverting" else 0)
    if sorted(rows) != list(range(CHAINS)):
        fail(f"chain description {path} does not hold chains 0 to {CHAINS - 1}")

    # Shift waveform of the four scan clocks
    shift = data.get("shift") if isinstance(data, dict) else None
    try:
        if shift["test_mode"] != 1 or shift["scan_enable"] != 1:
            fail(f"chain description {path} does not shift with test_mode and scan_enable at 1")
        edges = {clock["name"]: (int(clock["rise_ps"]), int(clock["fall_ps"])) for clock in shift["clocks"]}
        waveform = [int(shift["period_ps"])]
        for phase in range(PHASES):
            waveform += edges[f"scan_clk{phase}"]
    except (KeyError, TypeError, ValueError) as error:
        fail(f"chain description {path} gives no shift waveform for the scan clocks: {error}")
    database = data.get("database", "an unnamed database")
    return database, waveform, [rows[index] for index in range(CHAINS)]


def write_table(waveform, rows, path):
    lines = [waveform] + rows
    path.write_text("".join(" ".join(str(field) for field in line) + "\n" for line in lines))


def run_tool(command, log_path, work, timeout):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish within {timeout} s, see {log_path}")


def build(netlist, work, jobs, simulator, timeout):
    """Compile the testbench and netlist, reusing the build when no input has changed."""
    tools = ["verilator"] if simulator == "verilator" else ["iverilog", "vvp"]
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    netlist_text = netlist.read_text()
    try:
        cell_files = models.prepare_cells(models.netlist_cells(netlist_text), work / "cells", Path(__file__).name)
    except models.ModelError as error:
        fail(str(error))
    sources = [ROOT / "tb/scan_shift_tb.sv", ROOT / "tb/fakeram_256x128.sv", netlist, *cell_files]
    digest = hashlib.sha256(simulator.encode())
    for source in sources:
        digest.update(source.read_bytes())
    stamp = work / f"{simulator}.sha"
    if simulator == "verilator":
        binary = work / "obj_dir/Vscan_shift_tb"
        run_command = [str(binary)]
    else:
        binary = work / "scan_shift_tb.vvp"
        run_command = ["vvp", "-n", str(binary)]
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print("SCAN: netlist and testbench unchanged, reusing the build", flush=True)
        return run_command
    stamp.unlink(missing_ok=True)

    if simulator == "icarus":
        command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                   *[str(source) for source in sources]]
        print(f"SCAN: compiling {netlist} with iverilog", flush=True)
        start = time.monotonic()
        result = run_tool(command, work / "iverilog.log", work, timeout)
        if result.returncode != 0 or not binary.is_file():
            fail(f"iverilog failed with status {result.returncode}, see {work / 'iverilog.log'}")
        print(f"SCAN: build took {time.monotonic() - start:.0f} s", flush=True)
        stamp.write_text(digest.hexdigest())
        return run_command

    # C++ at -O1, so that a 300k-instance model builds in reasonable time
    command = [
        "verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
        "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
        "--Mdir", str(work / "obj_dir"), "-j", str(jobs),
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1",
        *[str(source) for source in sources],
    ]
    print(f"SCAN: verilating {netlist} with {jobs} jobs", flush=True)
    start = time.monotonic()
    result = run_tool(command, work / "verilator.log", work, timeout)
    if result.returncode != 0 or not binary.is_file():
        fail(f"verilator failed with status {result.returncode}, see {work / 'verilator.log'}")
    print(f"SCAN: build took {time.monotonic() - start:.0f} s", flush=True)
    stamp.write_text(digest.hexdigest())
    return run_command


def simulate(run_command, table, work, seed, timeout):
    """Run the model and return the failing chains from its report."""
    command = [*run_command, f"+chains={table}"]
    if run_command[0] != "vvp":
        command += ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    print(f"SCAN: simulating with {table.name}", flush=True)
    start = time.monotonic()
    passed = set()
    failed = set()
    verdict = None
    log_path = work / f"{table.stem}_{'icarus' if run_command[0] == 'vvp' else 'verilator'}.log"
    expired = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        watchdog = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            match = re.match(r"CHAIN (\d+) (PASS|FAIL)", line)
            if match:
                (passed if match.group(2) == "PASS" else failed).add(int(match.group(1)))
            if line.startswith(("SCAN", "CHAIN", "%Error", "%Warning")):
                print(line, flush=True)
            if line.startswith(("SCAN PASS", "SCAN FAIL")):
                verdict = line
        process.wait()
        watchdog.cancel()
    if expired.is_set():
        fail(f"simulation did not finish within {timeout} s, see {log_path}")
    print(f"SCAN: simulation took {time.monotonic() - start:.0f} s", flush=True)
    if process.returncode != 0:
        fail(f"simulation ended with status {process.returncode}, see {log_path}")
    if verdict is None:
        fail(f"simulation gave no verdict, see {log_path}")
    if len(passed | failed) != CHAINS or passed & failed:
        fail(f"simulation reported {len(passed | failed)} of {CHAINS} chains, see {log_path}")
    if verdict.startswith("SCAN PASS") and failed:
        fail("simulation passed with failing chains")
    return sorted(failed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=RESULTS / "6_final.v")
    parser.add_argument("--description", type=Path, default=None,
                        help="chain and stagger description (default doc/scan/scan_chains.json)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/gatesim/scan_shift")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="verilator (two-state, random start state) or icarus (four-state)")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state (verilator)")
    parser.add_argument("--timeout", type=int, default=3600,
                        help="time-out of the build and of the simulation in seconds")
    parser.add_argument("--self-test", action="store_true",
                        help="run with chain 5 one flop longer and chain 10 of the wrong polarity, "
                             "which must fail on exactly those chains")
    args = parser.parse_args()

    netlist = args.netlist.absolute()
    description = (args.description or ROOT / "doc/scan/scan_chains.json").absolute()
    if not netlist.is_file():
        fail(f"netlist {netlist} is missing")
    work = args.work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(args.jobs, MAX_JOBS))

    # Chain table from the description
    database, waveform, rows = read_description(description)
    print(f"SCAN: {description} lists {CHAINS} chains of {min(row[4] for row in rows)} to "
          f"{max(row[4] for row in rows)} flops, traced from {database}", flush=True)
    print(f"SCAN: scan_clk0 to scan_clk3 rise at {', '.join(str(edge) for edge in waveform[1::2])} ps "
          f"of {waveform[0]} ps", flush=True)
    table = work / "chains.txt"
    expected_failures = []
    if args.self_test:
        # Corrupt two chains of the table
        rows[5] = rows[5][:4] + (rows[5][4] + 1, rows[5][5])
        rows[10] = rows[10][:5] + (1 - rows[10][5],)
        table = work / "chains_self_test.txt"
        expected_failures = [5, 10]
    write_table(waveform, rows, table)

    start = time.monotonic()
    run_command = build(netlist, work, jobs, args.simulator, args.timeout)
    failed = simulate(run_command, table, work, args.seed, args.timeout)
    print(f"SCAN: total {time.monotonic() - start:.0f} s", flush=True)

    if args.self_test:
        if failed == expected_failures:
            print("SCAN SELF-TEST PASS: the corrupted chains 5 and 10 failed, the others passed")
            sys.exit(0)
        print(f"SCAN SELF-TEST FAIL: expected chains 5 and 10 to fail, got {failed}")
        sys.exit(1)
    if failed:
        fail(f"chains {', '.join(str(chain) for chain in failed)}")
    print(f"SCAN PASS: {netlist.name}, {CHAINS} chains")


if __name__ == "__main__":
    main()
