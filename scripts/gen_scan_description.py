#!/usr/bin/env python3
"""Scan chain and stagger description"""

import argparse
import json
import os
import re
import pathlib
import subprocess
import sys
import tempfile
import tkinter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402
import check_layout as layout  # noqa: E402

ROOT = floorplan.ROOT
OUT_DIR = ROOT / "doc/scan"
JSON_NAME = "scan_chains.json"
RST_NAME = "scan_chains.rst"
FLOP_LIST = ROOT / "build/scan/scan_chain_flops.json"
SCAN_CLOCKS = [f"scan_clk{phase}" for phase in range(layout.PHASE_COUNT)]
TEST_PORTS = ["scan_enable", "test_mode"]

# In capture the controller pulses one scan clock a cycle and holds the other three low
CAPTURE_PULSES = 1


# Constraints, evaluated with stub commands that record what the SDC sets
def value_of(text):
    value = float(text)
    return int(value) if value.is_integer() else value


def read_mode(constraints, name):
    path = pathlib.Path(constraints) / name
    if not path.is_file():
        raise OSError(f"{path} is missing")
    tcl = tkinter.Tcl()
    records = []

    def record(command):
        tcl.createcommand(command, lambda *args: records.append((command, args)))

    for command in ("create_clock", "set_input_delay", "set_output_delay", "set_case_analysis"):
        record(command)
    tcl.eval(f"""
        set ::constraints {{{path.parent.resolve()}}}
        proc unknown {{args}} {{ return "" }}
        proc get_ports {{args}} {{ return [lindex $args end] }}
        proc get_clocks {{args}} {{ return [lindex $args end] }}
        proc at_mean_arrival {{clock}} {{ return [list -clock $clock] }}
        rename source tcl_source
        proc source {{file}} {{
            if {{[file dirname [file normalize $file]] eq $::constraints}} {{
                uplevel #0 [list tcl_source $file]
            }}
        }}
        source {{{path.resolve()}}}
    """)

    clocks, delays, cases = {}, [], {}
    for command, args in records:
        if command == "create_clock":
            options = dict(zip(args[0::2], args[1::2]))
            rise, fall = (value_of(edge) for edge in tcl.splitlist(options["-waveform"]))
            clocks[options["-name"]] = {"period_ps": value_of(options["-period"]), "rise_ps": rise, "fall_ps": fall}
        elif command == "set_case_analysis":
            for port in tcl.splitlist(args[1]):
                cases[port] = int(args[0])
        else:
            entry = {"direction": "input" if command == "set_input_delay" else "output", "sides": []}
            positional = []
            words = list(args)
            while words:
                word = words.pop(0)
                if word in ("-clock", "-reference_pin"):
                    entry[word[1:]] = words.pop(0)
                elif word in ("-max", "-min"):
                    entry["sides"].append(word[1:])
                elif not word.startswith("-"):
                    positional.append(word)
            entry["value"] = value_of(positional[0])
            entry["ports"] = list(tcl.splitlist(positional[1]))
            delays.append(entry)
    return clocks, delays, cases


def port_timing(delays, port):
    found = {}
    for entry in delays:
        if port in entry["ports"]:
            for side in entry["sides"] or ["max", "min"]:
                found[side] = (entry["direction"], entry.get("clock"), entry["value"])
    if set(found) != {"max", "min"} or found["max"][:2] != found["min"][:2]:
        raise ValueError(f"the scan constraints give {port} no single clock with a max and a min delay")
    direction, clock, _ = found["max"]
    return {"port": port, "direction": direction, "clock": clock,
            "max_ps": found["max"][2], "min_ps": found["min"][2]}


# Description
def describe(facts, constraints, database):
    chains, problems, stray = layout.trace_chains(facts)
    if problems or stray:
        raise ValueError(f"the chains do not trace: {problems[:3]}, {len(stray)} flops in no chain")

    modes = {}
    for mode in ("shift", "capture"):
        clocks, delays, cases = read_mode(constraints, f"{mode}.sdc")
        missing = [clock for clock in SCAN_CLOCKS if clock not in clocks]
        if missing:
            raise ValueError(f"{mode}.sdc defines no {missing}")
        ports = [port_timing(delays, f"scan_in[{chain['index']}]") for chain in chains]
        ports += [port_timing(delays, f"scan_out[{chain['index']}]") for chain in chains]
        ports += [port_timing(delays, port) for port in TEST_PORTS]
        modes[mode] = {"clocks": clocks, "ports": ports, "cases": cases}
    if modes["shift"]["ports"] != modes["capture"]["ports"]:
        raise ValueError("shift.sdc and capture.sdc give the scan ports different delays")

    constrained = {entry["port"]: entry["clock"] for entry in modes["shift"]["ports"]}
    for chain in chains:
        if chain["clock"] not in SCAN_CLOCKS:
            raise ValueError(f"chain {chain['index']} is not on one scan clock ({chain['clock']})")
        for port in (chain["scan_in"], chain["scan_out"]):
            if chain["clock"] != constrained[port]:
                raise ValueError(f"chain {chain['index']} is clocked by {chain['clock']}, "
                                 f"but {port} is constrained to {constrained[port]}")

    def mode_entry(mode):
        clocks = modes[mode]["clocks"]
        periods = {clocks[clock]["period_ps"] for clock in SCAN_CLOCKS}
        if len(periods) != 1:
            raise ValueError(f"the scan clocks of {mode}.sdc have different periods")
        entry = {"period_ps": periods.pop()}
        entry.update({port: modes[mode]["cases"].get(port) for port in TEST_PORTS})
        entry["clocks"] = [{"name": clock, "rise_ps": clocks[clock]["rise_ps"], "fall_ps": clocks[clock]["fall_ps"]}
                           for clock in SCAN_CLOCKS]
        return entry

    capture = mode_entry("capture")
    capture["clocks_pulsed_per_cycle"] = CAPTURE_PULSES
    return {
        "database": database,
        "scan_flops": len(facts["flops"]),
        "shift": mode_entry("shift"),
        "capture": capture,
        "chains": [{
            "index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
            "clock": chain["clock"], "length": len(chain["flops"]),
            "polarity": "inverting" if chain["inverted"] else "non-inverting",
        } for chain in chains],
        "ports": modes["shift"]["ports"],
    }, chains


def number(value):
    return f"{value:g}"


def port_range(ports):
    # Show a run of bus bits as its first and last bit
    bits = [re.fullmatch(r"(\w+)\[(\d+)\]", port) for port in ports]
    if len(ports) > 2 and all(bits) and len({bit.group(1) for bit in bits}) == 1:
        indices = [int(bit.group(2)) for bit in bits]
        if indices == list(range(indices[0], indices[0] + len(indices))):
            return f"``{ports[0]}`` to ``{ports[-1]}``"
    return ", ".join(f"``{port}``" for port in ports)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def write_json(path, header, content):
    body = json.dumps(content, indent=2)
    path.write_text('{"generated": ' + json.dumps(header) + ",\n" + body[2:] + "\n")


def write_rst(path, header, content):
    shift, capture = content["shift"], content["capture"]
    lines = [f".. {header}", "", "Scan chain and stagger description", "=" * 34, ""]
    lines += [
        f"The {content['scan_flops']:,} scan flops of ``{content['database']}`` form the chains below. "
        f"``{JSON_NAME}`` beside this page holds the same description for the shift simulation and "
        f"the tester. A chain's length counts its flops, and an inverting chain delivers at ``scan_out`` "
        f"the complement of the bit shifted in at ``scan_in``.", "",
        "JSON schema", "-----------", "",
        "All times are in ps. Each chain entry has the following keys.", "",
    ]
    lines += table(["Key", "Value"], [
        ["``index``", "chain number, 0 to 15"],
        ["``scan_in``, ``scan_out``", "port names"],
        ["``clock``", "scan clock that shifts the chain"],
        ["``length``", "flops between the two ports"],
        ["``polarity``", "``inverting`` or ``non-inverting``, from ``scan_in`` to ``scan_out``"],
    ])
    lines += [
        "``shift`` and ``capture`` give ``period_ps``, the ``scan_enable`` and ``test_mode`` values, and "
        "``clocks`` with ``name``, ``rise_ps`` and ``fall_ps``. ``capture`` also gives "
        "``clocks_pulsed_per_cycle``. Each entry of ``ports`` has ``port``, ``direction``, ``clock``, "
        "``max_ps`` and ``min_ps``, counted from the mean arrival of that clock at its registers.", "",
        f"The generator also writes ``{FLOP_LIST.relative_to(ROOT)}``, which is not committed. For each "
        "chain it lists every flop's instance name in shift order, from the flop next to ``scan_in``, "
        "and whether its QN carries the shifted bit inverted. The names are those of the final netlist, "
        "where each is an escaped identifier.", "",
        "Scan clocks", "-----------", "",
        f"Both modes run the scan clocks at a {number(shift['period_ps'])} ps period. In capture you must "
        "pulse exactly one scan clock in each cycle and hold the other three low.", "",
    ]
    lines += table(["Clock", "Shift rise", "Shift fall", "Capture rise", "Capture fall"], [
        [f"``{edge['name']}``", number(edge["rise_ps"]), number(edge["fall_ps"]),
         number(other["rise_ps"]), number(other["fall_ps"])]
        for edge, other in zip(shift["clocks"], capture["clocks"])
    ])
    lines += table(["Mode", "``test_mode``", "``scan_enable``"], [
        ["shift", shift["test_mode"], shift["scan_enable"]],
        ["capture", capture["test_mode"], capture["scan_enable"]],
    ])
    lines += ["Chains", "------", ""]
    lines += table(["Chain", "Scan in", "Scan out", "Clock", "Length", "Polarity"], [
        [chain["index"], f"``{chain['scan_in']}``", f"``{chain['scan_out']}``", f"``{chain['clock']}``",
         chain["length"], chain["polarity"]] for chain in content["chains"]
    ])
    lines += ["Port timing", "-----------", ""]
    groups = {}
    for port in content["ports"]:
        key = (port["direction"], port["clock"], port["max_ps"], port["min_ps"])
        groups.setdefault(key, []).append(port["port"])
    lines += table(["Ports", "Direction", "Clock", "Max delay", "Min delay"], [
        [port_range(ports), direction, f"``{clock}``", number(maximum), number(minimum)]
        for (direction, clock, maximum, minimum), ports in groups.items()
    ])
    path.write_text("\n".join(lines).rstrip() + "\n")


def write_flops(path, header, content, chains):
    path.parent.mkdir(parents=True, exist_ok=True)
    listing = {"database": content["database"], "chains": [{
        "index": chain["index"], "clock": chain["clock"],
        "flops": [{"name": layout.plain(name), "inverted": inverted}
                  for name, inverted in zip(chain["flops"], chain["flop_inverted"])],
    } for chain in chains]}
    write_json(path, header, listing)


def generate(odb, constraints, out_dir, flops=None):
    # Keep build/ in the path, which is a link out of the work tree
    odb = pathlib.Path(os.path.abspath(odb))
    if not odb.is_file():
        raise OSError(f"{odb} is missing")
    shown = odb.relative_to(ROOT) if odb.is_relative_to(ROOT) else odb
    command = "python3 scripts/gen_scan_description.py"
    if odb != layout.RESULTS / "6_final.odb":
        command += f" --odb {shown}"
    header = f"Generated by {command}; do not edit."

    print(f"gen_scan_description: reading {shown}", flush=True)
    with tempfile.TemporaryDirectory(prefix="gen_scan_description.") as work:
        facts = floorplan.run_dump(odb, work, layout.__file__)
    content, chains = describe(facts, constraints, odb.name)

    out_dir.mkdir(parents=True, exist_ok=True)
    write_json(out_dir / JSON_NAME, header, content)
    write_rst(out_dir / RST_NAME, header, content)
    lengths = [chain["length"] for chain in content["chains"]]
    inverted = sum(chain["polarity"] == "inverting" for chain in content["chains"])
    print(f"gen_scan_description: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{inverted} inverted", flush=True)
    if flops:
        write_flops(pathlib.Path(flops), header, content, chains)
        print(f"gen_scan_description: wrote {flops}", flush=True)


def stale_files(committed, fresh):
    return [name for name in (JSON_NAME, RST_NAME)
            if not (committed / name).is_file() or (committed / name).read_text() != (fresh / name).read_text()]


# Self-test on the sample design of the layout check
def self_test(constraints):
    failed = 0

    def report(name, ok, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  self-test: {name}: {detail}", flush=True)

    def rejected(facts, constraints):
        try:
            describe(facts, constraints, "sample.odb")
        except (ValueError, OSError, KeyError, tkinter.TclError) as error:
            return str(error)
        return None

    with tempfile.TemporaryDirectory(prefix="gen_scan_description.") as work:
        work = pathlib.Path(work)
        print("gen_scan_description: self-test on the sample design", flush=True)
        content, _ = describe(layout.sample_facts(), constraints, "sample.odb")
        for folder in ("committed", "fresh"):
            (work / folder).mkdir()
            write_json(work / folder / JSON_NAME, "Generated by the self-test.", content)
            write_rst(work / folder / RST_NAME, "Generated by the self-test.", content)
        edges = [clock["rise_ps"] for clock in content["shift"]["clocks"]]
        report("sample", stale_files(work / "committed", work / "fresh") == [],
               f"16 chains of {content['chains'][0]['length']} flops, shift edges at {edges} ps")

        rst = work / "committed" / RST_NAME
        rst.write_text(rst.read_text().replace("non-inverting", "inverting", 1))
        stale = stale_files(work / "committed", work / "fresh")
        report("edited description", stale == [RST_NAME], f"--check finds {stale} stale")

        facts = layout.sample_facts()
        layout.move_flop(facts)
        error = rejected(facts, constraints)
        report("flop on another phase", error is not None, f"rejected: {error}")

        facts = layout.sample_facts()
        for flop in facts["flops"]:
            if flop["name"].startswith("flop_5_"):
                flop["clock"] = "u_core_clock_mux_2/u_mux"
        error = rejected(facts, constraints)
        report("chain on another scan clock", error is not None, f"rejected: {error}")

        broken = work / "constraints"
        broken.mkdir()
        for path in pathlib.Path(constraints).iterdir():
            text = path.read_text()
            if path.name == "shift.sdc":
                text = "\n".join(line for line in text.splitlines() if "scan_clk3 -period" not in line)
            (broken / path.name).write_text(text)
        error = rejected(layout.sample_facts(), broken)
        report("shift.sdc without scan_clk3", error is not None, f"rejected: {error}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=str(layout.RESULTS / "6_final.odb"))
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--out", default=str(OUT_DIR))
    parser.add_argument("--flops", default=str(FLOP_LIST), help="flop list in shift order (not committed)")
    parser.add_argument("--check", action="store_true", help="fail if the committed files are stale")
    parser.add_argument("--self-test", action="store_true", help="run on a sample design and broken inputs")
    args = parser.parse_args()

    if args.self_test:
        failed = self_test(args.constraints)
        print(f"{5 - failed} passed, {failed} failed")
        return 1 if failed else 0

    try:
        if not args.check:
            generate(args.odb, args.constraints, pathlib.Path(args.out), args.flops)
            print(f"gen_scan_description: wrote {args.out}/{JSON_NAME} and {RST_NAME}")
            return 0

        with tempfile.TemporaryDirectory(prefix="gen_scan_description.") as work:
            generate(args.odb, args.constraints, pathlib.Path(work))
            stale = stale_files(pathlib.Path(args.out), pathlib.Path(work))
    except (RuntimeError, subprocess.TimeoutExpired, OSError, KeyError, ValueError, tkinter.TclError) as error:
        print(f"FAIL  gen_scan_description: {error}")
        return 1
    for name in (JSON_NAME, RST_NAME):
        print(f"{'FAIL' if name in stale else 'PASS'}  {args.out}/{name} "
              f"{'differs from the database' if name in stale else 'is up to date'}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
