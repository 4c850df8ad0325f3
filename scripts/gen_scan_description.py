#!/usr/bin/env python3
"""Scan chain and stagger description"""

import argparse
import csv
import json
import math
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
FIGURES = ROOT / "runs/signoff.csv"
RTL = ROOT / "rtl"
SCAN_CLOCKS = [f"scan_clk{phase}" for phase in range(layout.PHASE_COUNT)]
TEST_PORTS = ["scan_enable", "test_mode"]

# In capture the controller pulses one scan clock a cycle and holds the other three low
CAPTURE_PULSES = 1

# Sign-off's power runs are at the typical corner, 0.7 V
SUPPLY_V = 0.7
SHIFT_VARIANT = "triglav_bfd-shift"

# March C- on all ten macros at once: ten operations on each of 256 words, for eight backgrounds.
# The bench allows the run a tenth more than that for the handshakes.
BIST_OPERATIONS = 10 * 256 * 8
BIST_ALLOWANCE = BIST_OPERATIONS // 10
BIST_MACROS = ([f"u_report_buffer/u_ram_{index}/u_macro" for index in range(4)]
               + [f"u_matrix_store/u_ram_{index}/u_macro" for index in range(6)])
RESULT_DONE = 1 << 16
RESULT_FAIL = 1 << 17
RESULT_FAIL_MAP = (1 << len(BIST_MACROS)) - 1
BIST_REGISTERS = ("CONTROL", "STATUS", "EVENTS", "IRQ_ENABLE", "BIST_RESULT")
STATUS_NAMES = {
    "start_busy": "START_PENDING", "bist_busy": "BIST_PENDING", "core_in_reset": "CORE_RESET",
    "ingest_armed": "INGEST_ARMED", "decode_busy": "DECODE_BUSY", "output_busy": "OUTPUT_BUSY",
    "bist_running": "BIST_RUNNING",
}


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
            period = value_of(options["-period"])
            rise, fall = 0, value_of(str(period / 2))
            if "-waveform" in options:
                rise, fall = (value_of(edge) for edge in tcl.splitlist(options["-waveform"]))
            clocks[options["-name"]] = {"period_ps": period, "rise_ps": rise, "fall_ps": fall}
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


# Register map of the register port
def read_registers(rtl):
    path = pathlib.Path(rtl) / "register_port.sv"
    if not path.is_file():
        raise OSError(f"{path} is missing")
    text = path.read_text()
    addresses = {name: int(value, 16) for name, value in
                 re.findall(r"localparam\s+logic\s*\[5:0\]\s+ADDR_(\w+)\s*=\s*6'h([0-9a-fA-F]+)\s*;", text)}
    events = {name: int(bit) for name, bit in re.findall(r"localparam\s+int\s+EVENT_(\w+)\s*=\s*(\d+)\s*;", text)}
    controls = {name.upper(): int(bit) for name, bit in
                re.findall(r"assign\s+(start|bist)_write\s*=\s*control_write\s*&\s*reg_wdata\[(\d+)\]\s*;", text)}

    # STATUS is packed most significant first, with the core's levels in place of core_status
    packed = re.search(r"assign\s+status\s*=\s*\{([^}]*)\}\s*;", text)
    levels = re.search(r"core_status_q\s*<=\s*\{([^}]*)\}\s*;", text)
    signals = []
    if packed and levels:
        for name in (word.strip() for word in packed.group(1).split(",")):
            signals += [word.strip() for word in levels.group(1).split(",")] if name == "core_status" else [name]
    status = {STATUS_NAMES.get(name, name): bit for bit, name in enumerate(reversed(signals))}

    missing = [f"ADDR_{name}" for name in BIST_REGISTERS if name not in addresses]
    missing += [f"EVENT_{name}" for name in ("BIST_DONE", "BIST_REFUSED") if name not in events]
    missing += ["the BIST_START bit of CONTROL"] if "BIST" not in controls else []
    missing += [f"STATUS bit {name}" for name in STATUS_NAMES.values() if name not in status]
    if missing:
        raise ValueError(f"{path.name} gives no {', '.join(missing)}")
    return {"address": addresses, "event": events, "control": controls, "status": status}


# Sign-off figures, one name,figure,value row each
def read_figures(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise OSError(f"{path} is missing")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        raise ValueError(f"{path.name} does not begin with name,figure,value")
    figures = {}
    for line, row in enumerate(rows[1:], 2):
        if len(row) != 3:
            raise ValueError(f"{path.name} line {line} is not name,figure,value: {row}")
        try:
            figures.setdefault(row[0], {})[row[1]] = float(row[2])
        except ValueError:
            raise ValueError(f"{path.name} line {line}: {row[2]!r} is not a number") from None
    return figures


def shown_path(path):
    path = pathlib.Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# Order of the test ports against the scan clocks
def test_sequence(shift, capture, chains, ports):
    period = shift["period_ps"]
    if capture["period_ps"] != period:
        raise ValueError("shift.sdc and capture.sdc give the scan clocks different periods")
    budgets = {(port["clock"], port["max_ps"]) for port in ports if port["port"] in TEST_PORTS}
    if len(budgets) != 1 or next(iter(budgets))[0] != SCAN_CLOCKS[0]:
        raise ValueError(f"the scan constraints give {' and '.join(TEST_PORTS)} no common delay "
                         f"against {SCAN_CLOCKS[0]}: {sorted(budgets)}")
    change = next(iter(budgets))[1]

    # A change must come after every edge of its cycle and leave the block time before the next
    last_shift = max(clock["rise_ps"] for clock in shift["clocks"])
    last_capture = max(clock["rise_ps"] for clock in capture["clocks"])
    if not max(last_shift, last_capture) < change < period:
        raise ValueError(f"the test ports may change up to {number(change)} ps after {SCAN_CLOCKS[0]}, "
                         f"which is not between the last scan clock edge ({number(max(last_shift, last_capture))} ps) "
                         f"and the end of the {number(period)} ps cycle")

    longest = max(chain["length"] for chain in chains)

    def step(name, cycles, clocks, test_mode, scan_enable, changes):
        return {"step": name, "cycles": cycles, "clocks": clocks, "test_mode": test_mode,
                "scan_enable": scan_enable,
                "changes": [{"port": port, "to": value, "cycle": cycle, "at_ps": change}
                            for port, value, cycle in changes]}

    steps = [
        step("entry", 1, "none", 1, 1, [("test_mode", 1, "first"), ("scan_enable", 1, "first")]),
        step("load", longest, "shift", 1, 1, [("scan_enable", 0, "last")]),
        step("capture", 1, "capture", 1, 0, [("scan_enable", 1, "last")]),
        step("unload", longest, "shift", 1, 1, [("scan_enable", 0, "last")]),
        step("exit", 1, "none", 0, 0, [("test_mode", 0, "first")]),
    ]
    cycles = {entry["step"]: entry["cycles"] for entry in steps}
    pattern = cycles["entry"] + cycles["load"] + cycles["capture"] + cycles["unload"]
    return {
        "cycle_ps": period, "change_ps": change, "setup_ps": period - change,
        "after_last_shift_edge_ps": change - last_shift, "steps": steps,
    }, {
        "longest_chain": longest, "load_ps": longest * period,
        "load_with_setup_ps": (cycles["entry"] + longest) * period,
        "capture_ps": cycles["capture"] * period, "pattern_ps": pattern * period,
        "further_pattern_ps": (longest + cycles["capture"]) * period, "exit_ps": cycles["exit"] * period,
    }


# Shift power split over the four phase edges
def shift_supply(figures, source, shift, chains, cell_area):
    record = figures.get(SHIFT_VARIANT, {})
    if "power_mw" not in record:
        raise ValueError(f"{source} holds no power_mw for {SHIFT_VARIANT}")
    power = record["power_mw"]
    current = power / SUPPLY_V
    period = shift["period_ps"]
    flops = {clock: sum(chain["length"] for chain in chains if chain["clock"] == clock) for clock in SCAN_CLOCKS}
    total = sum(flops.values())
    phases = []
    for edge in shift["clocks"]:
        share = flops[edge["name"]] / total
        phases.append({
            "clock": edge["name"], "rise_ps": edge["rise_ps"], "flops": flops[edge["name"]],
            "share": round(share, 4), "power_mw": round(power * share, 2),
            "current_ma": round(current * share, 2), "charge_pc": round(current * share * period / 1000, 1),
        })
    return {
        "estimate": True,
        "basis": "the whole block's shift power split by each scan clock's share of the scan flops",
        "source": source, "variant": SHIFT_VARIANT, "figure": "power_mw",
        "record_cell_area_um2": record.get("cell_area_um2"), "database_cell_area_um2": round(cell_area, 1),
        "supply_v": SUPPLY_V,
        "power_mw": round(power, 2), "current_ma": round(current, 2),
        "charge_per_cycle_pc": round(current * period / 1000, 1), "phases": phases,
    }


# Memory BIST over the register port
def memory_bist(registers, figures, source, core_clk, reg_clk):
    measured = {name: record["bench_bist_cycles"] for name, record in figures.items() if "bench_bist_cycles" in record}
    if not measured:
        raise ValueError(f"{source} holds no bench_bist_cycles")
    if len(set(measured.values())) != 1:
        raise ValueError(f"the variants in {source} measured different BIST runs: {measured}")
    cycles = int(next(iter(measured.values())))
    if not BIST_OPERATIONS <= cycles <= BIST_OPERATIONS + BIST_ALLOWANCE:
        raise ValueError(f"{source} gives a BIST run of {cycles} cycles, against {BIST_OPERATIONS} "
                         f"operations and at most {BIST_OPERATIONS + BIST_ALLOWANCE}")

    address = registers["address"]
    done = 1 << registers["event"]["BIST_DONE"]
    refused = 1 << registers["event"]["BIST_REFUSED"]

    def write(name, data, action):
        return {"access": "write", "register": name, "address": address[name], "data": data, "action": action}

    def read(kind, name, mask, expect, action):
        return {"access": kind, "register": name, "address": address[name], "mask": mask, "expect": expect,
                "action": action}

    steps = [
        read("read", "STATUS", sum(1 << bit for bit in registers["status"].values()), 0,
             "the block is idle and the core out of reset; otherwise BIST_START is refused"),
        write("EVENTS", done | refused, "clears BIST_DONE and BIST_REFUSED"),
        write("CONTROL", 1 << registers["control"]["BIST"], "BIST_START"),
        read("poll", "EVENTS", done | refused, done,
             "BIST_DONE ends the run; BIST_REFUSED instead means that the block was not empty"),
        read("poll", "BIST_RESULT", RESULT_DONE, RESULT_DONE, "DONE shows that the snapshot holds the result"),
        read("read", "BIST_RESULT", RESULT_FAIL | RESULT_DONE | RESULT_FAIL_MAP, RESULT_DONE,
             "pass; FAIL with FAIL_MAP bits set names the failing macros"),
        write("EVENTS", done, "clears BIST_DONE"),
    ]
    run_ps = cycles * core_clk
    return {
        "steps": steps, "interrupt": {"register": "IRQ_ENABLE", "address": address["IRQ_ENABLE"], "value": done},
        "result": {"pass": RESULT_DONE, "done": RESULT_DONE, "fail": RESULT_FAIL, "fail_map": RESULT_FAIL_MAP,
                   "all_failed": RESULT_FAIL | RESULT_DONE | RESULT_FAIL_MAP},
        "fail_map": [{"bit": bit, "macro": macro} for bit, macro in enumerate(BIST_MACROS)],
        "cycles": cycles, "cycles_source": f"{source}, bench_bist_cycles (the testbench's bist run)",
        "cycles_measured": "from the BIST_START write to reg_irq", "operations": BIST_OPERATIONS,
        "core_clk_ps": core_clk, "run_ns": round(run_ps / 1000, 1), "reg_clk_cycles": math.ceil(run_ps / reg_clk),
    }


# Description
def describe(facts, constraints, database, rtl=RTL, figures=FIGURES, figures_label=None):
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

    shift = mode_entry("shift")
    capture = mode_entry("capture")
    capture["clocks_pulsed_per_cycle"] = CAPTURE_PULSES
    described = [{
        "index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
        "clock": chain["clock"], "length": len(chain["flops"]),
        "polarity": "inverting" if chain["inverted"] else "non-inverting",
    } for chain in chains]
    ports = modes["shift"]["ports"]
    sequence, times = test_sequence(shift, capture, described, ports)

    # Functional clocks for the BIST's run length
    functional, _, _ = read_mode(constraints, "func.sdc")
    missing = [clock for clock in ("core_clk", "reg_clk") if clock not in functional]
    if missing:
        raise ValueError(f"func.sdc defines no {missing}")
    source = figures_label or shown_path(figures)
    recorded = read_figures(figures)
    return {
        "database": database,
        "scan_flops": len(facts["flops"]),
        "shift": shift,
        "capture": capture,
        "chains": described,
        "ports": ports,
        "test_sequence": sequence,
        "test_time": times,
        "shift_supply": shift_supply(recorded, source, shift, described, facts["areas"].get("cells", 0.0)),
        "memory_bist": memory_bist(read_registers(rtl), recorded, source,
                                   functional["core_clk"]["period_ps"], functional["reg_clk"]["period_ps"]),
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


def hex_word(value):
    return f"0x{value:08X}"


def nanoseconds(picoseconds):
    value = picoseconds / 1000
    return f"{int(value):,}" if float(value).is_integer() else f"{value:,.1f}"


def step_change(entry):
    words = []
    for change in entry["changes"]:
        text = f"``{change['port']}`` {'rises' if change['to'] else 'falls'}"
        if entry["cycles"] > 1:
            text += f" in the {change['cycle']} cycle"
        words.append(text)
    return ", ".join(words)


def write_rst(path, header, content):
    shift, capture = content["shift"], content["capture"]
    sequence, times = content["test_sequence"], content["test_time"]
    supply, bist = content["shift_supply"], content["memory_bist"]
    lengths = [chain["length"] for chain in content["chains"]]
    longest, shortest = max(lengths), min(lengths)
    period = number(shift["period_ps"])

    lines = [f".. {header}", "", "Scan chain and stagger description", "=" * 34, ""]
    lines += [
        f"The {content['scan_flops']:,} scan flops of ``{content['database']}`` form the chains below, "
        f"shifted by four staggered scan clocks. ``{JSON_NAME}`` beside this page holds the same description "
        "for the shift simulation and the test controller. A chain's length counts its flops, and an inverting "
        "chain delivers at ``scan_out`` the complement of the bit shifted in at ``scan_in``.", "",
        "Scan clocks", "-----------", "",
        f"Both modes run the scan clocks at a {period} ps period. In capture you must "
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

    # Test sequence
    change = number(sequence["change_ps"])
    clocks_text = {"none": "none", "shift": "shift edges",
                   "capture": f"one, rising at {number(capture['clocks'][0]['rise_ps'])} ps"}
    lines += [
        "Test sequence", "-------------", "",
        f"A test runs in cycles of {period} ps, each counted from the rise of ``scan_clk0`` at its registers, "
        "whether or not it pulses in that cycle. Sign-off holds ``test_mode`` and ``scan_enable`` constant in "
        f"each mode, so you change them only at {change} ps into a cycle, the latest arrival after "
        f"``scan_clk0`` that the scan constraints give them. That is "
        f"{number(sequence['after_last_shift_edge_ps'])} ps after the last shift edge and "
        f"{number(sequence['setup_ps'])} ps before the first edge of the next cycle, which is the set-up that "
        "the constraints assume.", "",
    ]
    lines += table(["Step", "Cycles", "``test_mode``", "``scan_enable``", "Scan clocks", f"At {change} ps"], [
        [entry["step"].capitalize(), f"{entry['cycles']:,}", entry["test_mode"], entry["scan_enable"],
         clocks_text[entry["clocks"]], step_change(entry)]
        for entry in sequence["steps"]
    ])
    lines += [
        "The table gives each port's value at the step's clock edges, and at the end of the cycle for entry "
        "and exit. Hold ``core_clk`` and ``reg_clk`` low from before the entry cycle until after the exit "
        "cycle. The clock multiplexers at the tree roots are AO22 gates with a static select, so a functional "
        "clock that is high while ``test_mode`` changes reaches the trees as a partial pulse.", "",
        f"Each further pattern is loaded while the one before it unloads, so a capture cycle follows every "
        f"{longest:,} shift cycles. Keep every other input steady through the capture cycle. After the exit "
        "cycle, start the functional clocks and apply both resets, as the interface's Test mode section "
        "requires.", "",
    ]
    if shortest < longest:
        pad = longest - shortest
        lines += [
            f"The chains of {shortest:,} flops take {'a leading pad bit' if pad == 1 else f'{pad} leading pad bits'} "
            f"in each load, and the last {'bit' if pad == 1 else f'{pad} bits'} that they give in each unload "
            f"{'is' if pad == 1 else 'are'} the next load's pad, which is not compared.", "",
        ]

    lines += ["Test time", "---------", ""]
    lines += [
        f"At the {period} ps cycle the longest chain, of {longest:,} flops, loads in "
        f"{nanoseconds(times['load_ps'])} ns.", "",
    ]
    cycle = shift["period_ps"]
    lines += table(["Part", "Cycles", "Time (ns)"], [
        [label, f"{value // cycle:,}", nanoseconds(value)] for label, value in (
            ("Entry, the set-up before the first shift edge", times["load_with_setup_ps"] - times["load_ps"]),
            ("Load of the longest chain", times["load_ps"]),
            ("Load with its set-up", times["load_with_setup_ps"]),
            ("Capture with one scan clock", times["capture_ps"]),
            ("One pattern: entry, load, capture and unload", times["pattern_ps"]),
            ("Each further pattern, loaded during the unload before it", times["further_pattern_ps"]),
            ("Exit", times["exit_ps"]),
        )
    ])

    lines += ["Chains", "------", ""]
    lines += table(["Chain", "Scan in", "Scan out", "Clock", "Length", "Polarity"], [
        [chain["index"], f"``{chain['scan_in']}``", f"``{chain['scan_out']}``", f"``{chain['clock']}``",
         chain["length"], chain["polarity"]] for chain in content["chains"]
    ])
    lines += ["Port timing", "-----------", ""]
    lines += [
        "Delays are in ps, counted from the mean arrival of the clock at the block's registers.", "",
    ]
    groups = {}
    for port in content["ports"]:
        key = (port["direction"], port["clock"], port["max_ps"], port["min_ps"])
        groups.setdefault(key, []).append(port["port"])
    lines += table(["Ports", "Direction", "Clock", "Max delay", "Min delay"], [
        [port_range(ports), direction, f"``{clock}``", number(maximum), number(minimum)]
        for (direction, clock, maximum, minimum), ports in groups.items()
    ])

    # Supply current
    area, own_area = supply["record_cell_area_um2"], supply["database_cell_area_um2"]
    if area is None:
        record = "which does not give the cell area of its database"
    elif abs(area - own_area) < 0.05:
        record = f"of a database with {area:,} um2 of cells, as this one has"
    else:
        record = f"of a database with {area:,} um2 of cells, where this one has {own_area:,} um2"
    lines += [
        "Shift supply current", "--------------------", "",
        "In shift each scan clock edge switches the flops of its own stripe and their part of the clock "
        f"tree. Sign-off's power run on the shift workload gives the whole block {supply['power_mw']:.2f} mW "
        f"at {number(supply['supply_v'])} V (``{supply['figure']}`` of ``{supply['variant']}`` in "
        f"``{supply['source']}``, which holds the last whole sign-off that was recorded, {record}). "
        f"That is {supply['current_ma']:.2f} mA on average, or {supply['charge_per_cycle_pc']:.1f} pC in each "
        f"{period} ps cycle. The table splits it by each scan clock's share of the scan flops.", "",
        "Every figure in this section is an estimate. It assumes that an edge draws current in proportion to "
        "the flops that it clocks, and it spreads the clock tree, the logic and the leakage in the same way. "
        "No transient analysis has been run, so the peak current of an edge is not known.", "",
    ]
    lines += table(["Clock", "Rise (ps)", "Flops", "Share", "Power (mW)", "Mean current (mA)",
                    "Charge per edge (pC)"], [
        [f"``{phase['clock']}``", number(phase["rise_ps"]), f"{phase['flops']:,}", f"{100 * phase['share']:.1f}%",
         f"{phase['power_mw']:.2f}", f"{phase['current_ma']:.2f}", f"{phase['charge_pc']:.1f}"]
        for phase in supply["phases"]
    ])

    # Memory BIST
    lines += [
        "Memory BIST", "-----------", "",
        "The memory BIST runs in functional mode (``test_mode`` and ``scan_enable`` at 0) with both functional "
        "clocks running, "
        "and is driven from the register port, where every access takes two ``reg_clk`` cycles. Make the "
        "accesses below in order. Addresses are word addresses, and a poll repeats its read until a bit of "
        "its mask is set.", "",
    ]
    rows = []
    for index, step in enumerate(bist["steps"], 1):
        operand = hex_word(step["data"]) if step["access"] == "write" else f"mask {hex_word(step['mask'])}"
        expect = hex_word(step["expect"]) if step.get("expect") is not None else ""
        rows.append([index, step["access"], step["register"], f"0x{step['address']:02X}", operand, expect,
                     step["action"]])
    lines += table(["Step", "Access", "Register", "Address", "Data or mask", "Expected", "Meaning"], rows)
    interrupt = bist["interrupt"]
    result = bist["result"]
    lines += [
        f"To wait for the interrupt instead of polling EVENTS, write {hex_word(interrupt['value'])} to "
        f"{interrupt['register']} (0x{interrupt['address']:02X}) before BIST_START and wait for ``reg_irq``. "
        "Clearing BIST_DONE lowers it again. A run destroys the macros' contents.", "",
        f"A run takes {bist['cycles']:,} ``core_clk`` cycles from the BIST_START write to ``reg_irq``, which is "
        f"{bist['run_ns'] / 1000:.2f} us at {number(bist['core_clk_ps'])} ps, or {bist['reg_clk_cycles']:,} "
        f"``reg_clk`` cycles. The testbench's bist run measured that figure (``bench_bist_cycles`` in "
        f"``{supply['source']}``). The RTL's March C- issues one macro operation per cycle, "
        f"{bist['operations']:,} in all, and the handshakes through the synchronizers take the rest.", "",
        f"BIST_RESULT reads {hex_word(result['pass'])} after a passing run and {hex_word(result['all_failed'])} "
        "when all ten macros fail. FAIL_MAP bit i stands for one macro.", "",
    ]
    lines += table(["FAIL_MAP bit", "Macro"], [[entry["bit"], f"``{entry['macro']}``"] for entry in bist["fail_map"]])

    lines += ["JSON keys", "---------", "",
              "All times are in ps. Each chain entry has the following keys.", ""]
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
        "``max_ps`` and ``min_ps``.", "",
        "``test_sequence`` gives ``cycle_ps``, ``change_ps``, ``setup_ps`` and ``steps``. Each step has "
        "``cycles``, ``clocks`` (``none``, ``shift`` or ``capture``), the ``test_mode`` and ``scan_enable`` "
        "values, and ``changes``, each with ``port``, ``to``, the step's ``first`` or ``last`` ``cycle`` and "
        "``at_ps``. ``test_time`` gives the times of the Test time table. ``shift_supply`` gives the estimate "
        "with its ``source``, and each entry of its ``phases`` has ``clock``, ``flops``, ``share``, "
        "``power_mw``, ``current_ma`` and ``charge_pc``. ``memory_bist`` gives the accesses in ``steps`` "
        "(``access``, ``register``, ``address``, ``data`` or ``mask`` and ``expect``), ``result``, "
        "``fail_map`` and the run's ``cycles``.", "",
        f"The generator also writes ``{FLOP_LIST.relative_to(ROOT)}``, which is not committed. For each "
        "chain it lists every flop's instance name in shift order, from the flop next to ``scan_in``, "
        "and whether its QN carries the shifted bit inverted. The names are those of the final netlist, "
        "where each is an escaped identifier.", "",
    ]
    path.write_text("\n".join(lines).rstrip() + "\n")


def write_flops(path, header, content, chains):
    path.parent.mkdir(parents=True, exist_ok=True)
    listing = {"database": content["database"], "chains": [{
        "index": chain["index"], "clock": chain["clock"],
        "flops": [{"name": layout.plain(name), "inverted": inverted}
                  for name, inverted in zip(chain["flops"], chain["flop_inverted"])],
    } for chain in chains]}
    write_json(path, header, listing)


def generate(odb, constraints, out_dir, flops=None, rtl=RTL, figures=FIGURES, figures_label=None):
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
    content, chains = describe(facts, constraints, odb.name, rtl, figures, figures_label)

    out_dir.mkdir(parents=True, exist_ok=True)
    write_json(out_dir / JSON_NAME, header, content)
    write_rst(out_dir / RST_NAME, header, content)
    lengths = [chain["length"] for chain in content["chains"]]
    inverted = sum(chain["polarity"] == "inverting" for chain in content["chains"])
    print(f"gen_scan_description: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{inverted} inverted", flush=True)
    times, supply, bist = content["test_time"], content["shift_supply"], content["memory_bist"]
    print(f"gen_scan_description: load {times['load_with_setup_ps'] / 1e6:.3f} us with set-up, "
          f"pattern {times['pattern_ps'] / 1e6:.3f} us, BIST {bist['cycles']} core_clk cycles", flush=True)

    # Power record against this database
    print(f"gen_scan_description: shift supply from {supply['source']}, {supply['power_mw']:.2f} mW, "
          f"{supply['phases'][0]['charge_pc']:.1f} pC per edge; cell area {supply['record_cell_area_um2']} um2 "
          f"in the record, {supply['database_cell_area_um2']} um2 in this database", flush=True)
    if flops:
        write_flops(pathlib.Path(flops), header, content, chains)
        print(f"gen_scan_description: wrote {flops}", flush=True)


def stale_files(committed, fresh):
    # The first line names the command, whose --odb differs between the flow's variants
    def body(path):
        return path.read_text().split("\n", 1)[-1] if path.is_file() else None

    return [name for name in (JSON_NAME, RST_NAME)
            if body(committed / name) is None or body(committed / name) != body(fresh / name)]


def damaged_copy(source, target, name, old, new):
    # Copy a folder of inputs with one text replaced in one file
    target.mkdir()
    for path in pathlib.Path(source).iterdir():
        if path.is_file():
            text = path.read_text()
            if path.name == name:
                if old not in text:
                    raise ValueError(f"{path} has no {old!r} to damage")
                text = text.replace(old, new)
            (target / path.name).write_text(text)
    return target


# Self-test on the sample design of the layout check
def self_test(constraints, rtl, figures):
    results = []

    def report(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  self-test: {name}: {detail}", flush=True)

    def rejected(facts, constraints, rtl=rtl, figures=figures):
        try:
            describe(facts, constraints, "sample.odb", rtl, figures)
        except (ValueError, OSError, KeyError, tkinter.TclError) as error:
            return str(error)
        return None

    with tempfile.TemporaryDirectory(prefix="gen_scan_description.") as work:
        work = pathlib.Path(work)
        print("gen_scan_description: self-test on the sample design", flush=True)
        content, _ = describe(layout.sample_facts(), constraints, "sample.odb", rtl, figures)
        for folder in ("committed", "fresh"):
            (work / folder).mkdir()
            write_json(work / folder / JSON_NAME, "Generated by the self-test.", content)
            write_rst(work / folder / RST_NAME, "Generated by the self-test.", content)
        edges = [clock["rise_ps"] for clock in content["shift"]["clocks"]]
        report("sample", stale_files(work / "committed", work / "fresh") == [],
               f"16 chains of {content['chains'][0]['length']} flops, shift edges at {edges} ps")

        # Figures worked by hand from the sample's 40-flop chains and the recorded shift power
        sequence, times = content["test_sequence"], content["test_time"]
        expected = {"change_ps": 2200, "setup_ps": 2800, "load_ps": 40 * 5000, "pattern_ps": 82 * 5000,
                    "further_pattern_ps": 41 * 5000}
        found = {key: {**sequence, **times}[key] for key in expected}
        report("test sequence and time", found == expected, f"{found}")

        supply = content["shift_supply"]
        power = read_figures(figures)[SHIFT_VARIANT]["power_mw"]
        charge = power / 0.7 * 5000 / 1000 / 4
        charges = [phase["charge_pc"] for phase in supply["phases"]]
        report("shift supply", all(abs(value - charge) < 0.05 for value in charges) and supply["estimate"],
               f"{power:.2f} mW gives {charges} pC per edge, {charge:.2f} by hand")

        bist = content["memory_bist"]
        accesses = [(step["access"], step["register"], step["address"]) for step in bist["steps"]]
        report("memory BIST", accesses[2] == ("write", "CONTROL", 0) and bist["steps"][2]["data"] == 2
               and accesses[4][1:] == ("BIST_RESULT", 6) and bist["result"]["all_failed"] == 0x000303FF,
               f"{len(accesses)} accesses, {bist['cycles']} cycles against {bist['operations']} operations")

        committed = work / "committed"
        for name in (JSON_NAME, RST_NAME):
            path = committed / name
            path.write_text(path.read_text().replace("Generated by the self-test.",
                                                     "Generated by the self-test --odb elsewhere.odb.", 1))
        stale = stale_files(committed, work / "fresh")
        report("description of another database path", stale == [], f"--check finds {stale} stale")

        rst = committed / RST_NAME
        rst.write_text(rst.read_text().replace("non-inverting", "inverting", 1))
        stale = stale_files(committed, work / "fresh")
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

        broken = damaged_copy(constraints, work / "no_clk3", "shift.sdc",
                              "create_clock -name scan_clk3 -period", "# create_clock -name scan_clk3 -period")
        error = rejected(layout.sample_facts(), broken)
        report("shift.sdc without scan_clk3", error is not None, f"rejected: {error}")

        broken = damaged_copy(constraints, work / "early_ports", "scan.tcl",
                              "-max 2200 $test_inputs", "-max 1500 $test_inputs")
        error = rejected(layout.sample_facts(), broken)
        report("test ports inside the stagger", error is not None, f"rejected: {error}")

        broken = damaged_copy(rtl, work / "rtl", "register_port.sv",
                              "ADDR_BIST_RESULT  = 6'h06;", "ADDR_RESULT  = 6'h06;")
        error = rejected(layout.sample_facts(), constraints, rtl=broken)
        report("register map without BIST_RESULT", error is not None, f"rejected: {error}")

        records = pathlib.Path(figures).read_text()
        for name, text in (
            ("figures without the shift power", "\n".join(line for line in records.splitlines()
                                                          if not line.startswith(f"{SHIFT_VARIANT},power_mw"))),
            ("figures with an unparsed line", records + "triglav_bfd-shift,power_mw\n"),
            ("BIST shorter than its operations", re.sub(r"(,bench_bist_cycles,)\d+", r"\g<1>2050", records)),
        ):
            path = work / f"{name.replace(' ', '_')}.csv"
            path.write_text(text)
            error = rejected(layout.sample_facts(), constraints, figures=path)
            report(name, error is not None, f"rejected: {error}")
    return results.count(True), results.count(False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=str(layout.RESULTS / "6_final.odb"))
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--rtl", default=str(RTL), help="RTL folder, for the register map")
    parser.add_argument("--figures", default=str(FIGURES), help="sign-off figures, for the shift power and BIST run")
    parser.add_argument("--figures-label", help="name of the figures file in the description, when --figures reads a copy of it")
    parser.add_argument("--out", default=str(OUT_DIR))
    parser.add_argument("--flops", default=str(FLOP_LIST), help="flop list in shift order (not committed)")
    parser.add_argument("--check", action="store_true", help="fail if the committed files are stale")
    parser.add_argument("--self-test", action="store_true", help="run on a sample design and broken inputs")
    args = parser.parse_args()

    if args.self_test:
        try:
            passed, failed = self_test(args.constraints, args.rtl, args.figures)
        except (RuntimeError, OSError, KeyError, ValueError, tkinter.TclError) as error:
            print(f"FAIL  self-test: {error}")
            return 1
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0

    try:
        if not args.check:
            generate(args.odb, args.constraints, pathlib.Path(args.out), args.flops, args.rtl, args.figures,
                     args.figures_label)
            print(f"gen_scan_description: wrote {args.out}/{JSON_NAME} and {RST_NAME}")
            return 0

        with tempfile.TemporaryDirectory(prefix="gen_scan_description.") as work:
            generate(args.odb, args.constraints, pathlib.Path(work), rtl=args.rtl, figures=args.figures,
                     figures_label=args.figures_label)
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
