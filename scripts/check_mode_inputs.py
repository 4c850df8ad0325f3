#!/usr/bin/env python3
"""Timed inputs of the sign-off modes"""

import argparse
import json
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Inputs that no mode times, each with its reason
STATIC_INPUTS = {
    "test_mode": "changes only while every functional and scan clock is low (interface, Test mode)",
}

SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]")
CASE = re.compile(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]")
INPUT = re.compile(r"^\s*input\s+logic\s+(?:\[[^\]]+\]\s+)?(\w+)", re.M)


# Ports held by case analysis in one SDC and the files it sources
def held_ports(path, seen=None):
    seen = set() if seen is None else seen
    path = path.resolve()
    if path in seen:
        return set()
    seen.add(path)
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing")
    held = set()
    for line in path.read_text().splitlines():
        source = SOURCE.match(line)
        if source:
            held |= held_ports(path.parent / source.group(1), seen)
        case = CASE.match(line)
        if case:
            held.update(case.group(2).split())
    return held


def top_inputs(design):
    top = design["top"]
    for name in design["files"]:
        text = (ROOT / name).read_text()
        if re.search(rf"^\s*module\s+{top}\b", text, re.M):
            return INPUT.findall(text)
    raise ValueError(f"no file of design.json holds module {top}")


def check(config, design, skip_modes=()):
    modes = [mode for mode in config.get("mode", []) if mode["name"] not in skip_modes]
    if not modes:
        return ["the configuration has no [[mode]]"]
    inputs = top_inputs(design)
    print(f"check_mode_inputs: {len(inputs)} inputs, modes {', '.join(mode['name'] for mode in modes)}", flush=True)
    held_by_mode = {}
    for mode in modes:
        held = set()
        for sdc in mode["sdc"]:
            held |= held_ports(ROOT / sdc)
        held_by_mode[mode["name"]] = held
        print(f"check_mode_inputs: {mode['name']} holds {', '.join(sorted(held)) or 'no input'}", flush=True)

    problems = []
    for port in inputs:
        free_in = [name for name, held in held_by_mode.items() if port not in held]
        if port in STATIC_INPUTS:
            if free_in:
                problems.append(f"{port} is listed as static but is free in {', '.join(free_in)}")
            continue
        if not free_in:
            problems.append(f"{port} is held by case analysis in every mode, so no mode times its changes")
    return problems


def self_test(config, design):
    # Without the scan_enable mode, scan_enable is held in every mode
    print("check_mode_inputs: self-test without the scan_enable mode", flush=True)
    problems = check(config, design, skip_modes=("scan_enable",))
    if not any(problem.startswith("scan_enable ") for problem in problems):
        print("check_mode_inputs: self-test FAILED, scan_enable held in every mode was not found", file=sys.stderr)
        return 1
    print(f"check_mode_inputs: self-test found it as expected ({problems[0]})")
    print("check_mode_inputs: self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff/triglav_bfd.toml")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "design.json")
    parser.add_argument("--self-test", action="store_true", help="check the check without the scan_enable mode")
    args = parser.parse_args()

    config = tomllib.loads(args.config.read_text())
    design = json.loads(args.design.read_text())
    if args.self_test:
        return self_test(config, design)
    problems = check(config, design)
    for problem in problems:
        print(f"check_mode_inputs: {problem}", file=sys.stderr)
    if problems:
        print("check_mode_inputs: FAILED", file=sys.stderr)
        return 1
    for port, reason in STATIC_INPUTS.items():
        print(f"check_mode_inputs: {port} is timed in no mode, since it {reason}")
    print("check_mode_inputs: every other input is free in some mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
