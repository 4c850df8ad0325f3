#!/usr/bin/env python3
"""Final layout check"""

import argparse
import contextlib
import io
import json
import math
import pathlib
import re
import subprocess
import sys
import tempfile
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

ROOT = floorplan.ROOT
RESULTS = ROOT / "build/flow/results/asap7/triglav_bfd/base"
CHAIN_COUNT = floorplan.CHAIN_COUNT
PHASE_COUNT = floorplan.PHASE_COUNT
CHAINS_PER_PHASE = CHAIN_COUNT // PHASE_COUNT
SLVT_SHARE_PCT = 25.0
HOLD_AREA_PCT = 8.0

# repair_timing names each hold buffer it inserts hold<N>, at the top level
HOLD_NAME = re.compile(r"hold\d+$")


# Database dump, run inside openroad -python
def test_clock(inst):
    # A clock multiplexer passes the input whose partner follows test_mode without inversion
    if not floorplan.master_name(inst).startswith("AO22"):
        return None
    pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    for clock_pin, select_pin in (("A1", "A2"), ("A2", "A1"), ("B1", "B2"), ("B2", "B1")):
        _, _, select_inversions = floorplan.through_buffers(pins.get(select_pin))
        if floorplan.source_of(pins.get(select_pin)) != "port:test_mode" or select_inversions % 2:
            continue
        _, _, clock_inversions = floorplan.through_buffers(pins.get(clock_pin))
        source = floorplan.source_of(pins.get(clock_pin))
        if source.startswith("port:"):
            return ("inverted " if clock_inversions % 2 else "") + source[5:]
    return None


def dump(odb_path, out_path):
    block = floorplan.read_block(odb_path)
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    counts = Counter()
    areas = Counter()
    hold_masters = Counter()
    flops, roots = [], {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            kind = "macros"
        elif master.getType() == "CORE_WELLTAP":
            kind = "taps"
        elif master.isFiller():
            kind = "fillers"
        else:
            kind = "cells"
        counts[kind] += 1
        areas[kind] += area
        if kind != "cells":
            continue

        if name.endswith("_SL"):
            counts["slvt"] += 1
            areas["slvt"] += area
        if HOLD_NAME.match(inst.getName()):
            counts["hold"] += 1
            areas["hold"] += area
            hold_masters[name] += 1

        if name.startswith("SDFH"):
            scan_in = inst.findITerm("SI").getNet()
            _, _, inversions = floorplan.through_buffers(scan_in)
            root = floorplan.clock_root(inst.findITerm("CLK").getNet())
            if root not in roots:
                root_inst = block.findInst(root)
                roots[root] = test_clock(root_inst) if root_inst else None
            flops.append({
                "name": inst.getName(),
                "clock": root,
                "scan_in": floorplan.source_of(scan_in),
                "inversions": inversions,
                "enable": floorplan.source_of(inst.findITerm("SE").getNet()),
            })

    outputs = {}
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_out"):
            continue
        _, gate, gate_inversions = floorplan.through_buffers(bterm.getNet())
        entry = {"gate": None, "gate_inversions": gate_inversions, "inputs": []}
        if gate is not None:
            entry["gate"] = floorplan.master_name(gate)
            for iterm in gate.getITerms():
                if iterm.isInputSignal():
                    _, _, inversions = floorplan.through_buffers(iterm.getNet())
                    entry["inputs"].append([floorplan.source_of(iterm.getNet()), inversions])
        outputs[bterm.getName()] = entry

    facts = {
        "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
        "counts": dict(counts), "areas": dict(areas), "hold_masters": dict(hold_masters),
        "flops": flops, "roots": roots, "scan_outputs": outputs,
    }
    pathlib.Path(out_path).write_text(json.dumps(facts))


def plain(name):
    # Drop the database's escapes, which the netlist writes as one escaped identifier
    return re.sub(r"\\(.)", r"\1", name)


# Chains, traced from each scan_in port to its scan_out port
def trace_chains(facts):
    flops = {flop["name"]: flop for flop in facts["flops"]}
    following = {}
    for flop in flops.values():
        following.setdefault(flop["scan_in"], []).append(flop["name"])

    chains, problems, seen = [], [], set()
    for index in range(CHAIN_COUNT):
        members, polarity = [], []
        inversions = 0
        current = f"port:scan_in[{index}]"
        while True:
            successors = following.get(current, [])
            if len(successors) > 1:
                problems.append(f"{plain(current)} feeds {len(successors)} scan inputs")
            if len(successors) != 1:
                break
            current = successors[0]
            if current in seen:
                problems.append(f"{plain(current)} is in two chains")
                break
            seen.add(current)
            # Count the buffers' inversions, then the flop's own, since SDFH has only QN
            inversions += flops[current]["inversions"] + 1
            members.append(current)
            polarity.append(inversions % 2 == 1)

        output = facts["scan_outputs"].get(f"scan_out[{index}]", {})
        inputs = output.get("inputs", [])
        data = [source for source in inputs if not source[0].startswith("port:")]
        enable = [source for source in inputs if source[0].startswith("port:")]
        if not members or [source[0] for source in data] != [members[-1]]:
            problems.append(f"scan_out[{index}] is not driven from the end of chain {index}")
        elif not str(output.get("gate")).startswith("AND") or enable != [["port:test_mode", 0]]:
            problems.append(f"scan_out[{index}] is not an AND with test_mode")
        else:
            inversions += data[0][1] + output["gate_inversions"]

        clocks = sorted({str(facts["roots"].get(flops[name]["clock"])) for name in members})
        chains.append({
            "index": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
            "clock": clocks[0] if len(clocks) == 1 else "mixed", "flops": members,
            "inverted": inversions % 2 == 1, "flop_inverted": polarity,
        })
    stray = sorted(set(flops) - seen)
    return chains, problems, stray


# Clock-path slew limits in the project's constraints
def clock_slew_limits(constraints):
    files = sorted(pathlib.Path(constraints).glob("*.sdc")) + sorted(pathlib.Path(constraints).glob("*.tcl"))
    if not files:
        raise OSError(f"no constraints in {constraints}")
    found = []
    for path in files:
        text = path.read_text().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            command = line.split("#", 1)[0]
            if "set_max_transition" in command and "-clock_path" in command:
                found.append(f"{path.name}:{number}: {command.strip()}")
    return files, found


def check_layout(checker, facts):
    # Scan chains
    chains, problems, stray = trace_chains(facts)
    lengths = [len(chain["flops"]) for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(max(lengths), 1)
    checker.check("scan chains", not problems and not stray and spread <= floorplan.CHAIN_SPREAD_PCT,
                  f"{CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops ({spread:.2f}%, "
                  f"limit {floorplan.CHAIN_SPREAD_PCT:.0f}%), {len(stray)} flops in no chain"
                  + (f"; {'; '.join(problems[:4])}" if problems else ""))

    not_enabled = [plain(flop["name"]) for flop in facts["flops"] if flop["enable"] != "port:scan_enable"]
    checker.check("scan enable", not not_enabled,
                  f"{len(facts['flops'])} scan flops on scan_enable" if not not_enabled
                  else f"{len(not_enabled)} not on scan_enable: {not_enabled[:3]}")

    # Phase of every scan flop, by the scan clock its root selects in test mode
    roots = facts["roots"]
    phase_clocks = [f"scan_clk{phase}" for phase in range(PHASE_COUNT)]
    clock_of = {flop["name"]: roots.get(flop["clock"]) for flop in facts["flops"]}
    counts = Counter(clock_of.values())
    total = max(len(clock_of), 1)
    unknown = [name for name, clock in clock_of.items() if clock not in phase_clocks]
    shares = [100.0 * counts[clock] / total for clock in phase_clocks]
    checker.check("phase share", not unknown and max(shares) <= floorplan.PHASE_SHARE_PCT,
                  ", ".join(f"{clock} {share:.1f}%" for clock, share in zip(phase_clocks, shares))
                  + f" of {len(clock_of)} scan flops (limit {floorplan.PHASE_SHARE_PCT:.0f}%)"
                  + (f"; {len(unknown)} on no scan clock" if unknown else ""))

    wrong = []
    flops = {flop["name"]: flop for flop in facts["flops"]}
    for chain in chains:
        expected = phase_clocks[chain["index"] // CHAINS_PER_PHASE]
        for name in chain["flops"]:
            if clock_of[name] != expected:
                wrong.append(f"{plain(name)} (chain {chain['index']}, root {plain(flops[name]['clock'])}, "
                             f"{clock_of[name] or 'no scan clock'})")
    root_list = ", ".join(f"{plain(root)} -> {clock}" for root, clock in sorted(roots.items()))
    checker.check("scan clocks", not wrong,
                  f"every chain flop on its chain's phase; roots {root_list}" if not wrong
                  else f"{len(wrong)} flops off their chain's phase: {wrong[:3]}")

    # Threshold voltage and hold repair
    counts, areas = facts["counts"], facts["areas"]
    cells = max(counts.get("cells", 0), 1)
    slvt_share = 100.0 * counts.get("slvt", 0) / cells
    checker.check("SLVT share", slvt_share <= SLVT_SHARE_PCT,
                  f"{counts.get('slvt', 0)} of {counts.get('cells', 0)} standard cells, {slvt_share:.1f}% "
                  f"(limit {SLVT_SHARE_PCT:.0f}%; {counts.get('taps', 0)} taps, {counts.get('fillers', 0)} fillers "
                  f"and {counts.get('macros', 0)} macros not counted)")
    cell_area = max(areas.get("cells", 0.0), 1e-9)
    hold_share = 100.0 * areas.get("hold", 0.0) / cell_area
    masters = ", ".join(f"{count} {name}" for name, count in sorted(facts["hold_masters"].items()))
    checker.check("hold buffers", hold_share < HOLD_AREA_PCT,
                  f"{counts.get('hold', 0)} instances named hold<N> ({masters or 'none'}), "
                  f"{areas.get('hold', 0.0):.1f} of {cell_area:.1f} um2 standard-cell area, {hold_share:.2f}% "
                  f"(limit {HOLD_AREA_PCT:.0f}%)")

    # Utilization and outline
    core = facts["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    used = areas.get("cells", 0.0) + areas.get("taps", 0.0) + areas.get("macros", 0.0)
    utilization = 100.0 * used / core_area
    without_taps = 100.0 * (used - areas.get("taps", 0.0)) / core_area
    checker.check("utilization",
                  abs(utilization - floorplan.UTILIZATION_TARGET) <= floorplan.UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of {core_area:.0f} um2 in cells, taps and macros "
                  f"(target {floorplan.UTILIZATION_TARGET:.0f} +- {floorplan.UTILIZATION_TOLERANCE:.0f}); "
                  f"cells {areas.get('cells', 0.0):.0f}, macros {areas.get('macros', 0.0):.0f}, "
                  f"taps {areas.get('taps', 0.0):.0f}, fillers {areas.get('fillers', 0.0):.0f} um2; "
                  f"{without_taps:.1f}% without taps")
    aspect = width / height
    checker.check("outline",
                  abs(aspect - floorplan.ASPECT_TARGET) <= floorplan.ASPECT_TOLERANCE and width > height,
                  f"core {width:.2f} x {height:.2f} um, {aspect:.3f}:1 "
                  f"(target {floorplan.ASPECT_TARGET}:1 +- {floorplan.ASPECT_TOLERANCE}, long side north)")
    return chains


def report_clock_slew(checker, constraints):
    files, found = clock_slew_limits(constraints)
    if found:
        checker.note(f"clock slew: the constraints limit clock-path transition, which sign-off's "
                     f"electrical check judges: {'; '.join(found)}")
    else:
        checker.note(f"clock slew: none of the {len(files)} files in {constraints} sets "
                     f"set_max_transition -clock_path, so no clock-slew limit is checked here")


# Self-test on a small clean design and broken copies of it
def sample_facts():
    length = 40
    roots = {f"u_core_clock_mux_{phase}/u_mux": f"scan_clk{phase}" for phase in range(PHASE_COUNT)}
    flops, outputs = [], {}
    for chain in range(CHAIN_COUNT):
        previous = f"port:scan_in[{chain}]"
        for position in range(length):
            name = f"flop_{chain}_{position}"
            flops.append({"name": name, "clock": f"u_core_clock_mux_{chain // CHAINS_PER_PHASE}/u_mux",
                          "scan_in": previous, "inversions": position % 7 == 3, "enable": "port:scan_enable"})
            previous = name
        outputs[f"scan_out[{chain}]"] = {"gate": "AND2x2_ASAP7_75t_L", "gate_inversions": 0,
                                         "inputs": [[previous, 0], ["port:test_mode", 0]]}
    areas = {"cells": 30000.0, "slvt": 4000.0, "hold": 900.0, "taps": 270.0, "fillers": 4000.0, "macros": 14045.0}
    height = math.sqrt((30000.0 + 270.0 + 14045.0) / 0.53 / 1.5)
    return {
        "die": [0.0, 0.0, 1.5 * height + 4, height + 4], "core": [2.0, 2.0, 1.5 * height + 2, height + 2],
        "counts": {"cells": 10000, "slvt": 2000, "hold": 400, "taps": 3000, "fillers": 2500, "macros": 10},
        "areas": areas, "hold_masters": {"HB4xp67_ASAP7_75t_L": 400},
        "flops": flops, "roots": roots, "scan_outputs": outputs,
    }


def find_flop(facts, name):
    return next(flop for flop in facts["flops"] if flop["name"] == name)


def move_flop(facts):
    find_flop(facts, "flop_5_12")["clock"] = "u_core_clock_mux_2/u_mux"


def shorten_chain(facts):
    dropped = {f"flop_3_{position}" for position in range(10, 14)}
    facts["flops"] = [flop for flop in facts["flops"] if flop["name"] not in dropped]
    find_flop(facts, "flop_3_14")["scan_in"] = "flop_3_9"


def crowd_phase(facts):
    for flop in facts["flops"]:
        if flop["name"].startswith("flop_4_"):
            flop["clock"] = "u_core_clock_mux_0/u_mux"


def ungate_output(facts):
    facts["scan_outputs"]["scan_out[7]"]["inputs"][1] = ["port:scan_enable", 0]


def tie_enable(facts):
    find_flop(facts, "flop_9_30")["enable"] = "undriven"


def lose_root(facts):
    facts["roots"]["u_core_clock_mux_3/u_mux"] = None


def raise_slvt(facts):
    facts["counts"]["slvt"] = 3000


def raise_hold(facts):
    facts["areas"]["hold"] = 2700.0


def fill_core(facts):
    facts["areas"]["cells"] = 36000.0


def stretch_core(facts):
    core = facts["core"]
    core[3] = core[1] + (core[2] - core[0]) / 2.0


BREAKS = [
    ("a flop moved to another phase's tree", "scan clocks", move_flop),
    ("chain 3 shortened by four flops", "scan chains", shorten_chain),
    ("chain 4 moved onto phase 0", "phase share", crowd_phase),
    ("scan_out[7] gated by scan_enable", "scan chains", ungate_output),
    ("a flop whose SE is undriven", "scan enable", tie_enable),
    ("a phase root that selects no scan clock", "scan clocks", lose_root),
    ("SLVT share raised to 30%", "SLVT share", raise_slvt),
    ("hold buffers at 9% of the cell area", "hold buffers", raise_hold),
    ("cell area raised by 6,000 um2", "utilization", fill_core),
    ("a core of 2:1", "outline", stretch_core),
]


def self_test():
    checker = floorplan.Checker()
    print("check_layout: self-test on a clean sample design", flush=True)
    sample = floorplan.Checker(quiet=True)
    check_layout(sample, sample_facts())
    checker.check("self-test: clean sample", sample.failed == 0,
                  f"{sample.passed} checks pass" if not sample.failed else f"failed {sorted(sample.failures)}")

    chains, _, _ = trace_chains(sample_facts())
    inverters = sum(position % 7 == 3 for position in range(40))
    expected = (40 + inverters) % 2 == 1
    checker.check("self-test: polarity", all(chain["inverted"] == expected for chain in chains),
                  f"40 flops and {inverters} inverters give {'an inverted' if expected else 'a true'} scan_out")

    for label, name, edit in BREAKS:
        facts = sample_facts()
        edit(facts)
        print(f"check_layout: self-test with {label}", flush=True)
        broken = floorplan.Checker(quiet=True)
        check_layout(broken, facts)
        others = sorted(broken.failures - {name})
        checker.check(f"self-test: {label}", name in broken.failures,
                      f"'{name}' failed, as it must" + (f" (also {others})" if others else "")
                      if name in broken.failures else f"'{name}' passed")

    with tempfile.TemporaryDirectory(prefix="check_layout.") as work:
        constraints = pathlib.Path(work) / "constraints"
        constraints.mkdir()
        (constraints / "tree.sdc").write_text("set_max_transition 80 -clock_path \\\n  [all_clocks]\n")
        _, found = clock_slew_limits(constraints)
        checker.check("self-test: clock slew", len(found) == 1, f"limit found in a sample SDC: {found}")

        print("check_layout: self-test with a file that is no database", flush=True)
        bad = pathlib.Path(work) / "6_final.odb"
        bad.write_text("not a database\n")
        try:
            # Keep the crash's backtrace out of the log
            with contextlib.redirect_stdout(io.StringIO()):
                floorplan.run_dump(bad, work, __file__)
            checker.check("self-test: unreadable database", False, "the dump read a text file without error")
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            checker.check("self-test: unreadable database", True, f"the read failed, as it must ({error})")
    return checker


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=str(RESULTS / "6_final.odb"),
                        help="database of any stage after scan stitching (default: the final one)")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--self-test", action="store_true", help="run on a sample design and broken copies instead")
    parser.add_argument("--dump", nargs=2, metavar=("ODB", "JSON"), help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(*args.dump)
        return 0

    if args.self_test:
        checker = self_test()
    else:
        checker = floorplan.Checker()
        try:
            if not pathlib.Path(args.odb).is_file():
                raise OSError(f"{args.odb} is missing")
            print(f"check_layout: reading {args.odb}", flush=True)
            with tempfile.TemporaryDirectory(prefix="check_layout.") as work:
                facts = floorplan.run_dump(args.odb, work, __file__)
            check_layout(checker, facts)
            report_clock_slew(checker, args.constraints)
        except (RuntimeError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
            checker.check("check_layout", False, str(error))
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
