#!/usr/bin/env python3
"""Hand-off view check: reads each view back with the tool that consumes it and
checks that the port lists (names, directions, bus widths) agree with the RTL
top's and with each other.

    python3 scripts/check_handoff.py --dir build/handoff --platform build/handoff/work/platform.mk
    python3 scripts/check_handoff.py --dir build/handoff --platform ... --self-test

Views and readers: the LEF and both netlists with OpenROAD, the Liberty models
and the SDC files with OpenSTA (sta), the GDS with KLayout's Python module, the
SPEF and the pin file as text. The RTL's ports come from Yosys read_slang. The
self-test damages copies of the views (drops a port, renames one) and must see
the check fail on each.
"""

import argparse
import collections
import csv
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "triglav_bfd"
STARTED = time.time()


def say(text):
    print(f"check_handoff: [{time.time() - STARTED:6.1f} s] {text}", flush=True)


# Ports: {bit name: direction}, directions input, output or inout

def bits_of(base, msb=None, lsb=None):
    if msb is None:
        return [base]
    return [f"{base}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]


def buses(ports):
    found = collections.defaultdict(set)
    for name in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            found[match.group(1)].add(int(match.group(2)))
        else:
            found[name].add(None)
    return found


def compare(reference, ports, what, against="RTL"):
    """Problems in ports against reference: missing, extra, direction, bus width."""
    problems = []
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    if missing:
        problems.append(f"{what}: {len(missing)} port(s) of the {against} missing: {', '.join(missing[:8])}")
    if extra:
        problems.append(f"{what}: {len(extra)} port(s) not in the {against}: {', '.join(extra[:8])}")
    wrong = [name for name in sorted(set(reference) & set(ports)) if reference[name] != ports[name]]
    if wrong:
        problems.append(f"{what}: {len(wrong)} port(s) of another direction than in the {against}: "
                        + ", ".join(f"{name} {ports[name]} for {reference[name]}" for name in wrong[:8]))
    ref_buses, our_buses = buses(reference), buses(ports)
    widths = [base for base in sorted(set(ref_buses) & set(our_buses)) if ref_buses[base] != our_buses[base]]
    if widths:
        problems.append(f"{what}: bus width differs from the {against} for " + ", ".join(
            f"{base} ({len(our_buses[base])} for {len(ref_buses[base])})" for base in widths[:8]))
    return problems


def run(command, log, timeout=1800):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    text = pathlib.Path(log).read_text(errors="replace")
    return result.returncode, text


def start(command, log):
    handle = open(log, "w")
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT), handle, log


def finish(job, timeout=1800):
    process, handle, log = job
    code = process.wait(timeout=timeout)
    handle.close()
    return code, pathlib.Path(log).read_text(errors="replace")


def platform_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)\s*:=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    return settings


# RTL

def rtl_ports(work):
    design = json.loads((ROOT / "design.json").read_text())
    files = " ".join(design["files"])
    config = (ROOT / design["flow"]["config"]).read_text()
    params = re.search(r"^export VERILOG_TOP_PARAMS\s*=\s*(.*)$", config, re.M)
    words = params.group(1).split() if params else []
    gparams = " ".join(f"-G {words[i]}={words[i + 1]}" for i in range(0, len(words) - 1, 2))
    out = work / "rtl_ports.txt"
    # Library cells and the SRAM are instantiated by the RTL; they are read as black boxes
    libs = " ".join(work.platform["HANDOFF_LIBS_SS"] + work.platform["HANDOFF_SRAM_LIBS"])
    script = (f"read_liberty -lib {libs}; read_slang --top {design['top']} {gparams} --allow-use-before-declare {files}; "
              f"tee -q -o {out} portlist {design['top']}")
    code, text = run(["yosys", "-q", "-p", script], work / "rtl.log")
    if code or not out.exists():
        raise RuntimeError(f"yosys read_slang failed, see {work / 'rtl.log'}")
    ports = {}
    for line in out.read_text().splitlines():
        match = re.match(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$", line.strip())
        if not match:
            continue
        direction, msb, lsb, name = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        if msb == 0 and lsb == 0:
            ports[name] = direction
        else:
            for bit in bits_of(name, msb, lsb):
                ports[bit] = direction
    return ports


# Pin file

def read_pins(path):
    signals, supplies, problems, north = {}, collections.defaultdict(list), [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["side"] == "top":
                supplies[row["name"]].append(row)
                continue
            if row["name"] in signals:
                problems.append(f"pin file: {row['name']} listed twice")
            signals[row["name"]] = row["direction"]
            if row["side"] == "north":
                north.append(row["name"])
    return signals, supplies, north, problems


def pin_rows(path):
    with open(path) as handle:
        return [row for row in csv.DictReader(handle) if row["side"] != "top"]


def check_pin_file(path):
    signals, supplies, north, problems = read_pins(path)
    order = [line.strip() for line in (ROOT / "pins" / "north.order").read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if north != order:
        first = next((i for i, (a, b) in enumerate(zip(north, order)) if a != b), min(len(north), len(order)))
        problems.append(f"pin file: north edge differs from pins/north.order from position {first} "
                        f"({len(north)} pins against {len(order)})")
    for net in ("VDD", "VSS"):
        rows = supplies.get(net, [])
        if not rows or any(row["layer"] != "M9" for row in rows):
            problems.append(f"pin file: {net} needs its M9 straps, found {len(rows)} rows")
    return signals, problems


# LEF with OpenROAD

LEF_TCL = r"""
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{ puts "NO_MASTER"; exit 1 }}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "SIZE [expr {{[$master getWidth] / double($dbu)}}] [expr {{[$master getHeight] / double($dbu)}}]"
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
"""


def read_lef_with_openroad(lef, work, tag):
    script = work / f"lef_{tag}.tcl"
    script.write_text(LEF_TCL.format(tech=work.platform["HANDOFF_TECH_LEF"][0], lef=lef, top=TOP))
    return start(["openroad", "-no_splash", "-exit", str(script)], work / f"lef_{tag}.log")


def parse_lef(text, pin_file_rows, signal_top="M7"):
    problems, ports, supplies, obstructions, size = [], {}, collections.defaultdict(list), [], None
    pins = collections.defaultdict(list)
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "PIN" and len(words) == 9:
            name, io, sig, layer = words[1:5]
            box = tuple(int(w) for w in words[5:9])
            if sig in ("POWER", "GROUND"):
                supplies[name].append((layer, box))
            else:
                ports[name] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(io, io.lower())
                pins[name].append((layer, box))
        elif words[0] == "OBS" and len(words) == 6:
            obstructions.append((words[1], tuple(int(w) for w in words[2:6])))
    if size is None:
        problems.append("LEF: OpenROAD found no macro " + TOP)
        return ports, problems
    for net in ("VDD", "VSS"):
        layers = {layer for layer, _ in supplies.get(net, [])}
        if layers != {"M9"}:
            problems.append(f"LEF: {net} pin should be on the M9 straps, found layers {sorted(layers)}")
    # Each signal pin where the pin file has it
    for row in pin_file_rows:
        shapes = pins.get(row["name"])
        if not shapes:
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        centre = ((x0 + x1) / 2000.0, (y0 + y1) / 2000.0)
        if layer != row["layer"] or abs(centre[0] - float(row["x_um"])) > 0.0015 or abs(centre[1] - float(row["y_um"])) > 0.0015 \
                or abs((x1 - x0) / 1000.0 - float(row["width_um"])) > 0.0015 or abs((y1 - y0) / 1000.0 - float(row["height_um"])) > 0.0015:
            problems.append(f"LEF: pin {row['name']} on {layer} at {centre} differs from the pin file "
                            f"({row['layer']} at {row['x_um']}, {row['y_um']})")
    # Obstructions: M1 to the top signal layer over the die, never on a signal pin of the same layer
    levels = {f"M{i}": i for i in range(1, 10)}
    top_level = levels.get(signal_top, 7)
    blocked = collections.defaultdict(int)
    for layer, (x0, y0, x1, y1) in obstructions:
        blocked[layer] += (x1 - x0) * (y1 - y0)
    die_area = size[0] * size[1] * 1e6
    for layer, level in levels.items():
        if level <= top_level and blocked[layer] < 0.99 * die_area:
            problems.append(f"LEF: {layer} is blocked over {blocked[layer] / die_area:.1%} of the die")
        if level == 9 and blocked[layer]:
            problems.append(f"LEF: M9 carries obstructions besides the supply pins")
    by_layer = collections.defaultdict(list)
    for layer, box in obstructions:
        by_layer[layer].append(box)
    covered = []
    for name, shapes in pins.items():
        for layer, (x0, y0, x1, y1) in shapes:
            for ox0, oy0, ox1, oy1 in by_layer.get(layer, []):
                if ox0 < x1 and ox1 > x0 and oy0 < y1 and oy1 > y0:
                    covered.append(name)
                    break
    if covered:
        problems.append(f"LEF: {len(covered)} signal pin(s) under an obstruction of their layer: {', '.join(covered[:8])}")
    return ports, problems, size


# Netlists with OpenROAD

NETLIST_TCL = r"""
foreach lef {{{lefs}}} {{ read_lef $lef }}
read_verilog {netlist}
link_design {top}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {{ puts "PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType]" }}
set types {{}}
foreach inst [$block getInsts] {{ dict incr types [[$inst getMaster] getType] }}
dict for {{type count}} $types {{ puts "TYPE $type $count" }}
"""


def read_netlist_with_openroad(netlist, work, tag):
    platform = work.platform
    lefs = platform["HANDOFF_TECH_LEF"] + platform["HANDOFF_SC_LEF"] + platform["HANDOFF_MORE_LEFS"]
    script = work / f"netlist_{tag}.tcl"
    script.write_text(NETLIST_TCL.format(lefs=" ".join(lefs), netlist=netlist, top=TOP))
    return start(["openroad", "-no_splash", "-exit", str(script)], work / f"netlist_{tag}.log")


def parse_netlist(text, tag, with_power):
    ports, supplies, types, problems = {}, {}, collections.Counter(), []
    for line in text.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "PORT":
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(words[2], words[2].lower())
            if words[1] in ("VDD", "VSS"):
                supplies[words[1]] = direction
            else:
                ports[words[1]] = direction
        elif len(words) == 3 and words[0] == "TYPE":
            types[words[1]] = int(words[2])
    if not types:
        problems.append(f"{tag}: OpenROAD did not link the netlist")
        return ports, problems, types
    physical = sum(count for kind, count in types.items() if kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
                   or kind.startswith("ENDCAP"))
    if with_power:
        if set(supplies) != {"VDD", "VSS"}:
            problems.append(f"{tag}: supply ports {sorted(supplies)}, expected VDD and VSS")
        if not physical:
            problems.append(f"{tag}: no tap, filler or decap cell")
    else:
        if supplies:
            problems.append(f"{tag}: has supply ports {sorted(supplies)}")
        if physical:
            problems.append(f"{tag}: {physical} physical-only instances")
    return ports, problems, types


# Liberty models with OpenSTA

LIBERTY_TCL = r"""
foreach {{file name}} {{{libs}}} {{
  if {{[catch {{ read_liberty $file }} message]}} {{ puts "FAILED $file $message"; continue }}
  set lib [sta::find_liberty $name]
  if {{$lib eq "NULL" || $lib eq ""}} {{ puts "NOLIB $file $name"; continue }}
  set cell [$lib find_liberty_cell {top}]
  if {{$cell eq "NULL" || $cell eq ""}} {{ puts "NOCELL $file"; continue }}
  set ports [$cell liberty_port_iterator]
  while {{[$ports has_next]}} {{
    set port [$ports next]
    if {{[$port is_bus]}} {{
      set members [$port member_iterator]
      while {{[$members has_next]}} {{
        set bit [$members next]
        puts "PORT $file [get_name $bit] [sta::liberty_port_direction $bit]"
      }}
      $members finish
    }} else {{
      puts "PORT $file [get_name $port] [sta::liberty_port_direction $port]"
    }}
  }}
  $ports finish
}}
"""


def read_liberty_with_sta(libs, work, tag):
    script = work / f"liberty_{tag}.tcl"
    pairs = []
    for lib in libs:
        with open(lib, errors="replace") as handle:
            match = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", handle.read(4096), re.M)
        pairs += [str(lib), match.group(1) if match else "?"]
    script.write_text(LIBERTY_TCL.format(libs=" ".join(pairs), top=TOP))
    return start(["sta", "-no_splash", "-exit", str(script)], work / f"liberty_{tag}.log")


def parse_liberty(text, libs):
    found = {str(lib): {} for lib in libs}
    problems = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PORT"] and len(words) == 4 and words[1] in found:
            if words[3] in ("input", "output", "bidirect", "inout"):
                found[words[1]][words[2]] = "inout" if words[3] == "bidirect" else words[3]
        elif words[:1] in (["FAILED"], ["NOCELL"], ["NOLIB"]) or line.startswith("Error"):
            problems.append(f"Liberty: {line}")
    for lib, ports in found.items():
        if not ports:
            problems.append(f"Liberty: OpenSTA gave no port of {TOP} in {lib}")
    return found, problems


# SDC with OpenSTA on the logical netlist

SDC_TCL = r"""
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {top}
if {{[catch {{ source {sdc} }} message]}} {{ puts "SDC_ERROR $message"; exit 1 }}
foreach clock [all_clocks] {{
  foreach source [get_property $clock sources] {{ puts "CLOCK [get_name $clock] [get_full_name $source]" }}
}}
write_sdc -no_timestamp {written}
puts "SDC_READ"
"""


def read_sdc_with_sta(sdc, netlist, work, mode):
    libs = work.platform["HANDOFF_LIBS_SS"] + work.platform["HANDOFF_SRAM_LIBS"]
    script = work / f"sdc_{mode}.tcl"
    script.write_text(SDC_TCL.format(libs=" ".join(libs), netlist=netlist, top=TOP, sdc=sdc,
                                     written=work / f"sdc_{mode}.written"))
    return start(["sta", "-no_splash", "-exit", str(script)], work / f"sdc_{mode}.log")


def parse_sdc(text, written, sdc, mode, reference):
    problems = []
    if "SDC_READ" not in text:
        error = next((line for line in text.splitlines() if "SDC_ERROR" in line or "Error" in line), "no result")
        return [f"SDC {mode}: OpenSTA did not read it: {error}"]
    for line in text.splitlines():
        if re.search(r"Warning.*(not found|no valid)", line):
            problems.append(f"SDC {mode}: {line.strip()}")
    if re.search(r"^\s*source\s", pathlib.Path(sdc).read_text(), re.M):
        problems.append(f"SDC {mode}: still sources another file")
    clocks = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["CLOCK"] and len(words) == 3:
            clocks[words[2]] = words[1]
    inputs, outputs = set(), set()
    for line in pathlib.Path(written).read_text().splitlines():
        names = re.findall(r"get_ports \{([^}]*)\}", line)
        ports = [name for group in names for name in group.split()]
        if line.startswith("set_input_delay"):
            inputs.update(ports)
        elif line.startswith("set_output_delay"):
            outputs.update(ports)
    for name, direction in sorted(reference.items()):
        if name in clocks:
            continue
        if direction == "input" and name not in inputs:
            problems.append(f"SDC {mode}: input {name} has no input delay")
        if direction == "output" and name not in outputs:
            problems.append(f"SDC {mode}: output {name} has no output delay")
    for port in clocks:
        if port not in reference:
            problems.append(f"SDC {mode}: clock on {port}, which is no port")
    return problems


# SPEF, read as text up to its first net

def spef_ports(path):
    names, ports, section = {}, {}, None
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*D_NET"):
                break
            head = line.split()[0]
            if head in ("*NAME_MAP", "*PORTS"):
                section = head
                continue
            if section == "*NAME_MAP" and re.match(r"^\*\d+$", head):
                names[head] = line.split(None, 1)[1]
                continue
            if section == "*PORTS":
                words = line.split()
                if len(words) >= 2 and words[1] in ("I", "O", "B"):
                    name = names.get(words[0], words[0]).replace("\\", "")
                    ports[name] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
                    continue
            if head.startswith("*") and not re.match(r"^\*\d+$", head):
                section = None
    return {name: direction for name, direction in ports.items() if name not in ("VDD", "VSS")}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# GDS with KLayout

def check_gds(path, lef_size):
    try:
        import klayout.db as kdb
    except ImportError:
        return ["GDS: KLayout's Python module is not installed"]
    layout = kdb.Layout()
    layout.read(str(path))
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        problems.append(f"GDS: top cells {tops}, expected {TOP}")
        return problems
    top = layout.cell(TOP)
    box = top.dbbox()
    if lef_size and (abs(box.width() - lef_size[0]) > 0.01 or abs(box.height() - lef_size[1]) > 0.01):
        problems.append(f"GDS: {TOP} spans {box.width():.3f} x {box.height():.3f} um, the LEF {lef_size[0]} x {lef_size[1]}")
    sram = layout.cell("fakeram_256x128")
    if sram is None:
        problems.append("GDS: no cell fakeram_256x128")
    elif not sram.is_empty() and sram.bbox().area() > 0:
        problems.append("GDS: fakeram_256x128 has shapes; the kit's macro has no layout")
    return problems


# The check

class Work(type(pathlib.Path())):
    pass


def views(folder, modes, corners):
    folder = pathlib.Path(folder)
    found = {
        "gds": folder / f"{TOP}.gds",
        "netlist": folder / f"{TOP}.v",
        "pg_netlist": folder / f"{TOP}.pg.v",
        "lef": folder / f"{TOP}.lef",
        "pins": folder / f"{TOP}_pins.csv",
        "spef": [folder / f"{TOP}_{corner}.spef" for corner in corners],
        "sdc": {mode: folder / f"{TOP}_{mode}.sdc" for mode in modes},
        "liberty": [folder / f"{TOP}_{mode}_{corner}{kind}.lib" for mode in modes for corner in corners
                    for kind in ("", "_min")],
    }
    return found


def check(found, work, modes, reference=None, parts=None):
    """Problems in the views; reference is the RTL's port list (read here when None)."""
    parts = parts or {"files", "modes", "pins", "lef", "netlist", "pg_netlist", "liberty", "sdc", "spef", "gds"}
    problems = []
    steps = len(parts) + 1
    step = 0

    def progress(text):
        nonlocal step
        step += 1
        say(f"[{step}/{steps}] {text}")

    if "files" in parts:
        progress("views present")
        everything = [found["gds"], found["netlist"], found["pg_netlist"], found["lef"], found["pins"]] \
            + found["spef"] + list(found["sdc"].values()) + found["liberty"]
        absent = [str(path) for path in everything if not path.is_file() or path.stat().st_size == 0]
        if absent:
            problems.append(f"views missing or empty: {', '.join(absent)}")
            say("  missing: " + ", ".join(absent))
            return problems
    if "modes" in parts:
        progress("modes against signoff/triglav_bfd.toml")
        import tomllib
        config = tomllib.loads((ROOT / "signoff" / "triglav_bfd.toml").read_text())
        signoff_modes = [mode["name"] for mode in config.get("mode", [])]
        if sorted(signoff_modes) != sorted(modes):
            problems.append(f"modes {modes} differ from sign-off's {signoff_modes}")
    if reference is None:
        step += 1
        say(f"[{step}/{steps}] RTL top's ports with yosys read_slang")
        reference = rtl_ports(work)
        say(f"  RTL: {len(reference)} port bits in {len(buses(reference))} ports")
    else:
        steps -= 1

    # Start the tool sessions side by side
    jobs = {}
    if "lef" in parts:
        jobs["lef"] = read_lef_with_openroad(found["lef"], work, "lef")
    if "netlist" in parts:
        jobs["netlist"] = read_netlist_with_openroad(found["netlist"], work, "netlist")
    if "pg_netlist" in parts:
        jobs["pg_netlist"] = read_netlist_with_openroad(found["pg_netlist"], work, "pg_netlist")
    if "liberty" in parts:
        jobs["liberty"] = read_liberty_with_sta(found["liberty"], work, "liberty")
    if "sdc" in parts:
        for mode, sdc in found["sdc"].items():
            jobs[f"sdc_{mode}"] = read_sdc_with_sta(sdc, found["netlist"], work, mode)
    if jobs:
        say(f"  started {len(jobs)} tool sessions: {', '.join(jobs)}")

    pin_ports, rows = {}, []
    if "pins" in parts:
        progress(f"pin file {found['pins']}")
        pin_ports, more = check_pin_file(found["pins"])
        rows = pin_rows(found["pins"])
        problems += more + compare(reference, pin_ports, "pin file")
        say(f"  pin file: {len(pin_ports)} signal pins")
    elif found["pins"].is_file():
        rows = pin_rows(found["pins"])

    lef_size = None
    if "lef" in parts:
        progress(f"LEF {found['lef']} read with OpenROAD")
        code, text = finish(jobs["lef"])
        parsed = parse_lef(text, rows, work.signal_top)
        lef_ports, more = parsed[0], parsed[1]
        lef_size = parsed[2] if len(parsed) > 2 else None
        problems += more + compare(reference, lef_ports, "LEF")
        if pin_ports:
            problems += compare(pin_ports, lef_ports, "LEF", "pin file")
        say(f"  LEF: {len(lef_ports)} signal pins, size {lef_size}")

    netlist_ports = {}
    for tag, with_power in (("netlist", False), ("pg_netlist", True)):
        if tag not in parts:
            continue
        progress(f"{tag} {found[tag]} read with OpenROAD")
        code, text = finish(jobs[tag])
        ports, more, types = parse_netlist(text, tag, with_power)
        problems += more + compare(reference, ports, tag)
        if tag == "netlist":
            netlist_ports = ports
        say(f"  {tag}: {len(ports)} signal ports, {sum(types.values())} instances")

    if "liberty" in parts:
        progress(f"{len(found['liberty'])} Liberty models read with OpenSTA")
        code, text = finish(jobs["liberty"])
        models, more = parse_liberty(text, found["liberty"])
        problems += more
        for lib, ports in models.items():
            problems += compare(reference, ports, f"Liberty {pathlib.Path(lib).name}")
            if netlist_ports:
                problems += compare(netlist_ports, ports, f"Liberty {pathlib.Path(lib).name}", "netlist")
        say(f"  Liberty: " + ", ".join(f"{pathlib.Path(lib).name} {len(ports)}" for lib, ports in list(models.items())[:2]) + ", ...")

    if "sdc" in parts:
        progress(f"SDC of {len(found['sdc'])} modes read with OpenSTA on the netlist")
        for mode, sdc in found["sdc"].items():
            code, text = finish(jobs[f"sdc_{mode}"])
            more = parse_sdc(text, work / f"sdc_{mode}.written", sdc, mode, reference)
            problems += more
            say(f"  SDC {mode}: {'read' if 'SDC_READ' in text else 'not read'}, {len(more)} problem(s)")

    if "spef" in parts:
        progress(f"SPEF of {len(found['spef'])} corners")
        digests = {str(path): sha256(path) for path in found["spef"]}
        if len(set(digests.values())) != 1:
            problems.append("SPEF: the corners' files differ, though they are one extraction")
        for path in found["spef"][:1]:
            ports = spef_ports(path)
            problems += compare(reference, ports, f"SPEF {path.name}")
            say(f"  SPEF: {len(ports)} ports in {path.name}, {len(set(digests.values()))} distinct file(s)")

    if "gds" in parts:
        progress(f"GDS {found['gds']} read with KLayout")
        more = check_gds(found["gds"], lef_size)
        problems += more
        say(f"  GDS: {len(more)} problem(s)")
    return problems


def self_test(found, work, modes):
    """Damage copies of the views; the check must fail on each."""
    say("self-test: RTL ports")
    reference = rtl_ports(work)
    damaged = pathlib.Path(tempfile.mkdtemp(prefix="handoff_damaged_", dir=work))
    cases = []

    def case(name, part, view, path, edit, port):
        text = pathlib.Path(view).read_text()
        new = edit(text)
        if new == text:
            raise RuntimeError(f"self-test {name}: the damage changed nothing")
        path.write_text(new)
        cases.append((name, part, path, port))

    pins = found["pins"]
    case("pin file drops mtx_valid", "pins", pins, damaged / "drop_pins.csv",
         lambda t: "\n".join(line for line in t.splitlines() if not line.startswith("mtx_valid,")) + "\n", "mtx_valid")
    case("pin file renames reg_irq", "pins", pins, damaged / "rename_pins.csv",
         lambda t: t.replace("\nreg_irq,", "\nreg_irqx,"), "reg_irq")
    case("LEF drops rpt_last", "lef", found["lef"], damaged / "drop.lef",
         lambda t: re.sub(r"  PIN rpt_last\n.*?  END rpt_last\n", "", t, flags=re.S), "rpt_last")
    case("LEF renames core_rst_n", "lef", found["lef"], damaged / "rename.lef",
         lambda t: t.replace("PIN core_rst_n\n", "PIN core_rstx_n\n").replace("END core_rst_n\n", "END core_rstx_n\n"), "core_rst_n")
    liberty = found["liberty"][0]
    case("Liberty renames reg_ack", "liberty", liberty, damaged / "rename.lib",
         lambda t: t.replace('pin("reg_ack")', 'pin("reg_ackx")'), "reg_ack")
    case("Liberty drops mtx_ready", "liberty", liberty, damaged / "drop.lib",
         lambda t: re.sub(r'\n(\s*)pin\("mtx_ready"\) \{.*?\n\1\}', "", t, flags=re.S), "mtx_ready")
    netlist = found["netlist"]
    case("netlist renames mtx_last", "netlist", netlist, damaged / "rename.v",
         lambda t: re.sub(r"\bmtx_last\b", "mtx_lastx", t), "mtx_last")
    sdc_mode, sdc = next(iter(found["sdc"].items()))
    case(f"SDC {sdc_mode} renames rpt_ready", "sdc", sdc, damaged / f"rename_{sdc_mode}.sdc",
         lambda t: t.replace("get_ports rpt_ready", "get_ports rpt_readyx"), "rpt_ready")
    spef_head = []
    with open(found["spef"][0], errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            spef_head.append(line)
    head = damaged / "head.spef"
    head.write_text("".join(spef_head))
    case("SPEF drops scan_out[3]", "spef", head, damaged / "drop.spef",
         lambda t: "\n".join(line for line in t.splitlines()
                             if not re.match(r"^scan_out\\?\[3\\?\] O", line)) + "\n", "scan_out[3]")

    failures = 0
    for name, part, path, port in cases:
        copy = dict(found)
        if part == "liberty":
            copy["liberty"] = [path]
        elif part == "sdc":
            copy["sdc"] = {sdc_mode: path}
        elif part == "spef":
            copy["spef"] = [path]
        else:
            copy[part] = path
        say(f"self-test: {name}")
        parts = {part} | ({"pins"} if part == "lef" else set())
        problems = check(copy, work, modes, reference, parts)
        hit = [problem for problem in problems if port in problem or port.replace("[", "").split("]")[0] in problem]
        if hit:
            say(f"  caught: {hit[0]}")
        else:
            failures += 1
            say(f"  NOT CAUGHT ({len(problems)} other problems: {problems[:2]})")
    shutil.rmtree(damaged, ignore_errors=True)
    print(f"self-test: {len(cases) - failures} passed, {failures} failed", flush=True)
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dir", default="build/handoff", help="the hand-off folder")
    parser.add_argument("--platform", help="platform.mk written by make handoff (default DIR/work/platform.mk)")
    parser.add_argument("--modes", default="func bist shift capture")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--signal-top", default="M7")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    if not folder.is_absolute():
        folder = ROOT / folder
    work = Work(folder / "work" / "check")
    work.mkdir(parents=True, exist_ok=True)
    work.platform = platform_settings(args.platform or folder / "work" / "platform.mk")
    work.signal_top = args.signal_top
    modes, corners = args.modes.split(), args.corners.split()
    found = views(folder, modes, corners)
    say(f"views in {folder}, modes {' '.join(modes)}, corners {' '.join(corners)}")
    if args.self_test:
        return 0 if self_test(found, work, modes) else 1
    problems = check(found, work, modes)
    for problem in problems:
        print(f"FAIL  {problem}", flush=True)
    if problems:
        print(f"check_handoff: {len(problems)} problem(s); views in {folder} do not agree", flush=True)
        return 1
    print(f"check_handoff: PASS, every view's ports agree with the RTL top's and with each other ({time.time() - STARTED:.0f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
