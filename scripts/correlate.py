#!/usr/bin/env python3
"""Hold correlation between the global-route estimate and extraction."""

import argparse
import re
import statistics
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
NET = re.compile(r"^\s+(\S+) \(net\)")


class ParseError(Exception):
    pass


def parse_report(lines):
    """Split one path report into launch clock, data and capture clock."""
    start = None
    for line in lines:
        if line.startswith("Startpoint: "):
            start = line.split()[1]
            break
    if start is None:
        raise ParseError("no startpoint line")
    sections = [[]]
    for line in lines:
        if "data arrival time" in line:
            sections.append([])
            continue
        if "data required time" in line:
            break
        match = LINE.match(line)
        if match:
            delay, time, _, pin, cell = match.groups()
            sections[-1].append({"pin": pin, "cell": cell, "delay": float(delay), "time": float(time)})
            continue
        match = NET.match(line)
        if match and sections[-1]:
            sections[-1][-1]["net"] = match.group(1)
    if len(sections) != 2 or not sections[0] or not sections[1]:
        raise ParseError(f"path of {start} has no data or capture section")
    data_path, capture_path = sections
    launch_index = None
    for index, step in enumerate(data_path):
        instance, _, pin = step["pin"].rpartition("/")
        if instance == start and pin in ("CLK", "clk"):
            launch_index = index
        elif step["pin"] == start and launch_index is None:
            # An input port launches at its input delay, with no clock path of its own
            return {"start": start, "launch": 0.0, "launch_steps": [], "data_steps": data_path[index:],
                    "capture_steps": capture_path}
    if launch_index is None:
        raise ParseError(f"no clock pin of startpoint {start}")
    return {
        "start": start,
        "launch": data_path[launch_index]["time"],
        "launch_steps": data_path[: launch_index + 1],
        "data_steps": data_path[launch_index + 1:],
        "capture_steps": capture_path,
    }


def read_view(path):
    """Read one view's file: endpoint -> figures and parsed path."""
    ends = {}
    current = None
    report = []
    header = None
    for raw in Path(path).read_text().splitlines():
        if raw.startswith("# view"):
            header = raw
            continue
        if raw.startswith("end\t"):
            fields = raw.split("\t")
            if len(fields) != 11:
                raise ParseError(f"{path}: endpoint line with {len(fields)} fields")
            name = fields[1].replace("\\", "")
            ends[name] = {
                "clock": fields[3],
                "slack": float(fields[4]),
                "arrival": float(fields[5]),
                "required": float(fields[6]),
                "capture": float(fields[8]),
                "margin": float(fields[9]),
            }
            continue
        if raw.startswith("report\t"):
            current = raw.split("\t")[1].replace("\\", "")
            report = []
            continue
        if raw == "endreport":
            ends[current]["path"] = parse_report(report)
            current = None
            continue
        if current is not None:
            report.append(raw)
            continue
        if raw.startswith(("missing\t", "untimed\t")):
            kind, name = raw.split("\t")
            ends[name.replace("\\", "")] = {"missing": kind}
            continue
        if raw.strip():
            raise ParseError(f"{path}: unparsed line: {raw[:80]}")
    if header is None:
        raise ParseError(f"{path}: no header line")
    return ends


def net_delays(steps):
    """Wire delay of each net on a path: the step that follows its driver's line."""
    return {before["net"]: step["delay"] for before, step in zip(steps, steps[1:]) if "net" in before}


def compare(estimate, extracted):
    rows = []
    for name, ext in extracted.items():
        est = estimate.get(name)
        if "missing" in ext or est is None or "missing" in est:
            raise ParseError(f"endpoint {name} is not timed in both views")
        data_ext = ext["arrival"] - ext["path"]["launch"]
        data_est = est["arrival"] - est["path"]["launch"]
        rows.append({
            "end": name,
            "clock": ext["clock"],
            "slack_est": est["slack"],
            "slack_ext": ext["slack"],
            "d_slack": ext["slack"] - est["slack"],
            "d_launch": ext["path"]["launch"] - est["path"]["launch"],
            "d_data": data_ext - data_est,
            "d_capture": ext["capture"] - est["capture"],
            "d_margin": ext["margin"] - est["margin"],
            "same_start": ext["path"]["start"].replace("\\", "") == est["path"]["start"].replace("\\", ""),
            "est": est,
            "ext": ext,
        })
    return rows


def wire_split(rows):
    """Sum the wire and cell delay differences on launch, data and capture paths."""
    totals = {}
    for row in rows:
        if not row["same_start"]:
            continue
        for part in ("launch_steps", "data_steps", "capture_steps"):
            est_steps = row["est"]["path"][part]
            ext_steps = row["ext"]["path"][part]
            est_wire = net_delays(est_steps)
            ext_wire = net_delays(ext_steps)
            wire_est = sum(est_wire.values())
            wire_ext = sum(ext_wire.values())
            cell_est = sum(step["delay"] for step in est_steps) - wire_est
            cell_ext = sum(step["delay"] for step in ext_steps) - wire_ext
            entry = totals.setdefault(part, {"wire": [], "cell": []})
            entry["wire"].append(wire_ext - wire_est)
            entry["cell"].append(cell_ext - cell_est)
    return totals


def summary(label, rows):
    lines = [f"{label}: {len(rows)} endpoints, worst slack estimate {min(r['slack_est'] for r in rows):.1f} ps, "
             f"extracted {min(r['slack_ext'] for r in rows):.1f} ps"]
    for key, text in (("d_slack", "slack"), ("d_launch", "launch clock"), ("d_data", "data"),
                      ("d_capture", "capture clock"), ("d_margin", "hold time")):
        values = [row[key] for row in rows]
        lines.append(f"  extracted minus estimate, {text:13s} mean {statistics.mean(values):7.1f}  "
                     f"min {min(values):7.1f}  max {max(values):7.1f} ps")
    same = sum(row["same_start"] for row in rows)
    lines.append(f"  same startpoint in both views: {same} of {len(rows)}")
    for part, entry in wire_split(rows).items():
        name = {"launch_steps": "launch clock", "data_steps": "data", "capture_steps": "capture clock"}[part]
        lines.append(f"  {name:13s} wire {statistics.mean(entry['wire']):7.1f}  cell {statistics.mean(entry['cell']):7.1f} ps (mean change)")
    return "\n".join(lines)


def self_test():
    sample = Path(__file__).resolve().parent.parent / "tests" / "cases" / "correlate"
    estimate = read_view(sample / "estimate.txt")
    extracted = read_view(sample / "extracted.txt")
    rows = compare(estimate, extracted)
    assert len(rows) == 1 and abs(rows[0]["d_slack"] - (-5.0)) < 1e-6, rows
    print("correlate self-test: sample pair compared")
    broken = sample / "broken.txt"
    try:
        read_view(broken)
    except ParseError as error:
        print(f"correlate self-test: damaged file refused ({error})")
    else:
        print("correlate self-test: FAIL, damaged file accepted")
        return 1
    print("correlate self-test: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="*", help="estimate.txt:extracted.txt pairs from flow/correlate.tcl")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.pairs:
        parser.error("no view pairs")
    for pair in args.pairs:
        estimate_file, extracted_file = pair.split(":")
        print(f"correlate: reading {estimate_file} and {extracted_file}", flush=True)
        rows = compare(read_view(estimate_file), read_view(extracted_file))
        print(summary(Path(extracted_file).stem, rows), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
