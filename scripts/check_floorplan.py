#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 3.0
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.05
MIN_CHANNEL_UM = 14.0
CHAIN_COUNT = 16
PHASE_COUNT = 4
CHAIN_SPREAD_PCT = 2.0
PHASE_SHARE_PCT = 26.0
TOP_SIGNAL_LAYER = "M7"
MACRO_MASTER = "fakeram_256x128"


# Netlist tracing, run inside openroad -python
def master_name(inst):
    return inst.getMaster().getName()


def driver(net):
    iterm = net.getFirstOutput() if net else None
    return iterm.getInst() if iterm else None


def through_buffers(net):
    # Step back over buffers and inverters to the real driver, counting inversions
    inversions = 0
    for _ in range(64):
        inst = driver(net)
        if inst is None or not re.match(r"(BUF|INV|HB)", master_name(inst)):
            return net, inst, inversions
        inversions += master_name(inst).startswith("INV")
        net = inst.findITerm("A").getNet()
    return net, None, inversions


def clock_root(net):
    for _ in range(64):
        if net is None:
            return "undriven"
        inst = driver(net)
        if inst is None:
            bterms = net.getBTerms()
            return "port:" + bterms[0].getName() if bterms else "undriven"
        name = master_name(inst)
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", name):
            net = inst.findITerm("A").getNet()
        else:
            return inst.getName()
    return "loop"


def source_of(net):
    net, inst, _ = through_buffers(net)
    if inst is not None:
        return inst.getName()
    if net is not None and net.getBTerms():
        return "port:" + net.getBTerms()[0].getName()
    return "undriven"


def read_block(odb_path):
    import odb

    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(odb_path))
    if db is None or db.getChip() is None:
        raise RuntimeError(f"{odb_path} holds no design")
    return db.getChip().getBlock()


# Database dump
def dump(odb_path, out_path):
    block = read_block(odb_path)
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    def box(rect):
        return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}

    cell_area = tap_area = macro_area = 0.0
    macros, flops = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
            macros.append({
                "name": inst.getName(), "master": master.getName(),
                "orient": inst.getOrient(), "status": inst.getPlacementStatus(),
                "box": box(inst.getBBox()),
            })
        elif master.getType() == "CORE_WELLTAP":
            tap_area += area
        elif not master.isFiller():
            cell_area += area
        if master.getName().startswith("SDFH"):
            location = inst.getBBox()
            flops.append({
                "name": inst.getName(),
                "x": um((location.xMin() + location.xMax()) / 2),
                "clock": clock_root(inst.findITerm("CLK").getNet()),
                "scan_in": source_of(inst.findITerm("SI").getNet()),
                "enable": source_of(inst.findITerm("SE").getNet()),
            })
    facts.update(cell_area=cell_area, tap_area=tap_area, macro_area=macro_area,
                 macros=macros, flops=flops)

    facts["blockages"] = [
        {"box": box(blockage.getBBox()), "soft": blockage.isSoft()}
        for blockage in block.getBlockages()
    ]

    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                pins.append({
                    "name": bterm.getName(), "layer": shape.getTechLayer().getName(),
                    "box": box(shape), "status": bpin.getPlacementStatus(),
                })
        if not bterm.getBPins():
            pins.append({"name": bterm.getName(), "layer": None, "box": None, "status": "NONE"})
    facts["pins"] = pins

    # Trace each scan output back to its gate
    outputs = {}
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_out"):
            continue
        net, inst, _ = through_buffers(bterm.getNet())
        entry = {"gate": None, "data": None, "enable": None}
        if inst is not None:
            entry["gate"] = master_name(inst)
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            sources = sorted(source_of(iterm.getNet()) for iterm in inputs)
            entry["enable"] = [source for source in sources if source.startswith("port:")]
            entry["data"] = [source for source in sources if not source.startswith("port:")]
        outputs[bterm.getName()] = entry
    facts["scan_outputs"] = outputs

    pathlib.Path(out_path).write_text(json.dumps(facts))


# Flow settings
def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        included = re.match(r"\s*-?include\s+(\S+)", line)
        if included:
            # Resolve the flow directory by hand, since make's own variables are not evaluated here
            name = included.group(1).replace("$(TRIGLAV_FLOW)", str(ROOT / "flow"))
            settings.update(read_config(pathlib.Path(path).parent / name))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_order(path):
    return [line.strip() for line in pathlib.Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def run_dump(odb_path, work, script=__file__):
    out = pathlib.Path(work) / (pathlib.Path(odb_path).stem + ".json")
    command = ["openroad", "-python", "-no_splash", "-exit", str(pathlib.Path(script).resolve()),
               "--dump", str(odb_path), str(out)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not out.exists():
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise RuntimeError(f"reading {odb_path} failed (exit {result.returncode})")
    return json.loads(out.read_text())


class Checker:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failed = 0
        self.failures = set()
        self.quiet = quiet

    def note(self, text):
        if not self.quiet:
            print(f"INFO  {text}", flush=True)

    def check(self, name, ok, detail):
        if not self.quiet or not ok:
            print(f"{'' if not self.quiet else '    '}{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.add(name)


def near(a, b, tolerance=0.01):
    return abs(a - b) <= tolerance


def check_design(checker, placed, floorplan, settings, north_order):
    die, core = placed["die"], placed["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization at the floorplan
    used = floorplan["cell_area"] + floorplan["tap_area"] + floorplan["macro_area"]
    core_fp = floorplan["core"]
    utilization = 100.0 * used / ((core_fp[2] - core_fp[0]) * (core_fp[3] - core_fp[1]))
    checker.check("utilization at floorplan",
                  abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of the core (target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f})")
    placed_util = 100.0 * (placed["cell_area"] + placed["tap_area"] + placed["macro_area"]) / core_area
    checker.note(f"utilization after placement: {placed_util:.1f}%")

    # Outline
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    checker.check("outline", abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE and width > height,
                  f"core {width:.2f} x {height:.2f} um, {aspect:.3f}:1, long side north")

    # Macros
    macros = sorted(placed["macros"], key=lambda macro: macro["box"][0])
    rams = [macro for macro in macros if macro["master"] == MACRO_MASTER]
    checker.check("macro count", len(rams) == 10 and len(macros) == 10,
                  f"{len(rams)} {MACRO_MASTER} of {len(macros)} macros")
    bad_orient = [m["name"] for m in rams if m["orient"] not in ("R0", "MY")]
    checker.check("macro orientation", not bad_orient,
                  "all R0 or MY" if not bad_orient else f"not R0 or MY: {bad_orient}")
    not_south = [m["name"] for m in rams if not near(m["box"][1], core[1])]
    checker.check("macros flush south", not not_south,
                  f"bottom edges at y = {core[1]:.3f}" if not not_south else f"off the south edge: {not_south}")
    unfixed = [m["name"] for m in rams if m["status"] not in ("FIRM", "LOCKED", "COVER")]
    checker.check("macros fixed", not unfixed, "all FIRM or LOCKED" if not unfixed else f"movable: {unfixed}")
    overlaps = [(a["name"], b["name"]) for a, b in zip(rams, rams[1:]) if b["box"][0] < a["box"][2] - 0.001]
    outside = [m["name"] for m in rams if m["box"][0] < core[0] - 0.001 or m["box"][2] > core[2] + 0.001]
    checker.check("macro overlap", not overlaps and not outside,
                  "none overlap, all inside the core" if not (overlaps or outside)
                  else f"overlapping {overlaps}, outside {outside}")
    units = ["report_buffer" if "u_report_buffer" in m["name"] else "matrix_store" for m in rams]
    checker.check("macro units", units == ["report_buffer"] * 4 + ["matrix_store"] * 6,
                  "report buffer west, matrix store east" if len(units) == 10 else f"{units}")

    channels = []
    facing = True
    for west, east in zip(rams[0::2], rams[1::2]):
        channels.append((west["box"][2], east["box"][0]))
        facing = facing and west["orient"] == "MY" and east["orient"] == "R0"
    widths = [east - west for west, east in channels]
    checker.check("pin channels", len(channels) == 5 and facing and min(widths, default=0) >= MIN_CHANNEL_UM,
                  f"{len(channels)} channels of {', '.join(f'{w:.2f}' for w in widths)} um, "
                  f"{'pins facing' if facing else 'pins not facing across each channel'}")

    top = max((m["box"][3] for m in rams), default=0)
    soft = [b["box"] for b in placed["blockages"] if b["soft"]]
    guarded = [any(box[0] <= west + 0.01 and box[2] >= east - 0.01 and box[1] < top < box[3] for box in soft)
               for west, east in channels]
    checker.check("channel keep-outs", channels and all(guarded),
                  f"{sum(guarded)} of {len(channels)} channel mouths under a soft blockage")

    # Pins
    pins = placed["pins"]
    unplaced = [p["name"] for p in pins if p["box"] is None]
    checker.check("pins placed", not unplaced, f"{len(pins)} pins" if not unplaced else f"unplaced: {unplaced[:10]}")
    north = [p for p in pins if p["box"] and near(p["box"][3], die[3])]
    west = [p for p in pins if p["box"] and near(p["box"][0], die[0])]
    north_names = [p["name"] for p in sorted(north, key=lambda p: p["box"][0])]
    mismatch = next((i for i, (a, b) in enumerate(zip(north_names, north_order)) if a != b), None)
    if mismatch is None and len(north_names) != len(north_order):
        mismatch = min(len(north_names), len(north_order))
    checker.check("north pin order", mismatch is None,
                  f"{len(north_names)} pins as in pins/north.order" if mismatch is None else
                  f"position {mismatch}: found {north_names[mismatch:mismatch + 3]}, "
                  f"expected {north_order[mismatch:mismatch + 3]}")
    elsewhere = sorted({p["name"] for p in pins if p["box"]} - set(north_names) - {p["name"] for p in west})
    checker.check("west pins", not elsewhere,
                  f"{len(west)} pins on the west edge, none elsewhere" if not elsewhere
                  else f"on neither the north nor the west edge: {elsewhere[:10]}")

    # Routing layers
    layer_number = {f"M{n}": n for n in range(1, 10)}
    limit = layer_number[TOP_SIGNAL_LAYER]
    high = sorted({p["name"] for p in pins if p["layer"] and layer_number.get(p["layer"], 99) > limit})
    setting = settings.get("MAX_ROUTING_LAYER", "unset")
    checker.check("routing layers", setting == TOP_SIGNAL_LAYER and not high,
                  f"MAX_ROUTING_LAYER = {setting}, " + ("no signal pin above M7" if not high else f"above M7: {high[:10]}"))

    # Scan chains
    flops = {flop["name"]: flop for flop in placed["flops"]}
    successor = {}
    for flop in flops.values():
        successor.setdefault(flop["scan_in"], []).append(flop["name"])
    chains, problems, seen = [], [], set()
    for chain in range(CHAIN_COUNT):
        members = []
        current = f"port:scan_in[{chain}]"
        while True:
            following = successor.get(current, [])
            if len(following) != 1:
                if len(following) > 1:
                    problems.append(f"{current} feeds {len(following)} scan inputs")
                break
            current = following[0]
            if current in seen:
                problems.append(f"{current} is in two chains")
                break
            seen.add(current)
            members.append(current)
        output = placed["scan_outputs"].get(f"scan_out[{chain}]", {})
        if not members or output.get("data") != [members[-1]]:
            problems.append(f"scan_out[{chain}] is not driven from the end of chain {chain}")
        if output.get("enable") != ["port:test_mode"] or not str(output.get("gate")).startswith("AND"):
            problems.append(f"scan_out[{chain}] is not gated by test_mode")
        chains.append(members)
    stray = len(flops) - len(seen)
    lengths = [len(members) for members in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(max(lengths), 1)
    checker.check("scan chains", not problems and stray == 0 and spread <= CHAIN_SPREAD_PCT,
                  f"{CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops ({spread:.2f}%), "
                  f"{stray} flops in no chain" + (f"; {'; '.join(problems[:4])}" if problems else ""))
    not_enabled = [name for name, flop in flops.items() if flop["enable"] != "port:scan_enable"]
    checker.check("scan enable", not not_enabled,
                  f"{len(flops)} scan flops on scan_enable" if not not_enabled else f"not on scan_enable: {not_enabled[:5]}")

    # Phases
    def phase_of(root):
        match = re.search(r"core_clock_mux_(\d+)", root)
        if match:
            return int(match.group(1))
        return 0 if "reg_clock_mux" in root else None

    wrong, counts = [], [0] * PHASE_COUNT
    for chain, members in enumerate(chains):
        expected = chain // (CHAIN_COUNT // PHASE_COUNT)
        for name in members:
            phase = phase_of(flops[name]["clock"])
            if phase is not None and phase < PHASE_COUNT:
                counts[phase] += 1
            if phase != expected:
                wrong.append(f"{name} (chain {chain}, clock {flops[name]['clock']})")
    shares = [100.0 * count / max(len(flops), 1) for count in counts]
    checker.check("scan phases", not wrong and max(shares) <= PHASE_SHARE_PCT,
                  "shares " + ", ".join(f"{share:.1f}%" for share in shares)
                  + (f"; clocked off their chain's phase: {wrong[:3]}" if wrong else ""))


def run_check(results, config, north_file, work, quiet=False):
    checker = Checker(quiet)
    placed_odb = pathlib.Path(results) / "3_place.odb"
    floorplan_odb = pathlib.Path(results) / "2_floorplan.odb"
    for path in (placed_odb, floorplan_odb, pathlib.Path(config), pathlib.Path(north_file)):
        if not path.exists():
            checker.check("inputs", False, f"{path} is missing")
            return checker
    print(f"check_floorplan: reading {placed_odb}", flush=True)
    placed = run_dump(placed_odb, work)
    print(f"check_floorplan: reading {floorplan_odb}", flush=True)
    floorplan = run_dump(floorplan_odb, work)
    check_design(checker, placed, floorplan, read_config(config), read_order(north_file))
    return checker


# Deliberately broken copies, and the check that each must fail
BREAKS = {
    "moved pin": ("north pin order", """
bterm = block.findBTerm("rpt_valid")
for bpin in bterm.getBPins():
    shape = bpin.getBoxes()[0]
    layer = shape.getTechLayer()
    bpin.setPlacementStatus("PLACED")
    odb.dbBox_destroy(shape)
    odb.dbBox_create(bpin, layer, die.xMax() - 800, die.yMax() - 24, die.xMax() - 776, die.yMax())
"""),
    "flipped macro": ("macro orientation", """
macro = [inst for inst in block.getInsts() if inst.getMaster().isBlock()][0]
macro.setPlacementStatus("PLACED")
macro.setOrient("MX")
macro.setPlacementStatus("FIRM")
"""),
}


def break_copy(source, target, edit):
    script = f"""
import odb
db = odb.dbDatabase.create()
db = odb.read_db(db, {str(source)!r})
block = db.getChip().getBlock()
die = block.getDieArea()
{edit}
odb.write_db(db, {str(target)!r})
"""
    script_path = pathlib.Path(target).with_suffix(".py")
    script_path.write_text(script)
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(script_path)],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not pathlib.Path(target).exists():
        raise RuntimeError(f"could not write the broken copy {target}: {result.stderr[-500:]}")


def self_test(results, config, north_file):
    print("check_floorplan: self-test on deliberately broken copies", flush=True)
    failures = 0
    for label, (expected, edit) in BREAKS.items():
        with tempfile.TemporaryDirectory(prefix="check_floorplan.") as work:
            copy = pathlib.Path(work) / "results"
            copy.mkdir()
            shutil.copy(pathlib.Path(results) / "2_floorplan.odb", copy / "2_floorplan.odb")
            break_copy(pathlib.Path(results) / "3_place.odb", copy / "3_place.odb", edit)
            print(f"check_floorplan: self-test with a {label}", flush=True)
            checker = run_check(copy, config, north_file, work, quiet=True)
        if expected in checker.failures:
            print(f"PASS  self-test: the check failed '{expected}' on a copy with a {label}, as it must")
        else:
            print(f"FAIL  self-test: the check passed '{expected}' on a copy with a {label}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default=str(ROOT / "build/flow/results/asap7/triglav_bfd/base"))
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--north-order", default=str(ROOT / "pins/north.order"))
    parser.add_argument("--self-test", action="store_true",
                        help="also run on broken copies and expect failures")
    parser.add_argument("--dump", nargs=2, metavar=("ODB", "JSON"), help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(*args.dump)
        return 0

    try:
        with tempfile.TemporaryDirectory(prefix="check_floorplan.") as work:
            checker = run_check(args.results, args.config, args.north_order, work)
        if args.self_test:
            self_failures = self_test(args.results, args.config, args.north_order)
            checker.passed += len(BREAKS) - self_failures
            checker.failed += self_failures
    except (RuntimeError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        print(f"FAIL  check_floorplan: {error}")
        checker = Checker()
        checker.failed = 1
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
