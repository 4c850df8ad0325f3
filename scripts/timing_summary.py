"""Timing summary of sign-off runs, for the run records

    python3 scripts/timing_summary.py --run NAME --out runs/timing/NAME.rst [--partial] DIR [DIR ...]
    python3 scripts/timing_summary.py --self-test

Each DIR is a sign-off output folder (build/signoff/<name>). The script reads
the per-endpoint slack rows of timing/<mode>/<corner>/sta.tsv and the path
reports setup.rpt and hold.rpt beside them, and writes one table of worst
slack, failing endpoints and total negative slack for every mode and corner,
then the worst setup and hold path of each mode at SS and FF of the first
folder as a short excerpt. It fails when a folder has no timing views, when a view lacks its
facts or reports, or when a slack row cannot be read. With --partial, a view
without reports, which the run had not finished, is listed as not finished.
"""

import argparse
import os
import re
import sys
import tempfile

CORNERS = ["SS", "TT", "FF"]
# Late checks (setup, output setup, recovery) against early ones (hold, removal)
SIDES = {"max": "setup", "min": "hold"}
PATH_LINES = 40


class SummaryError(Exception):
    pass


def read_slacks(path):
    """Endpoint slacks by check: {'setup': [(slack, end, start)], 'hold': [...]}"""
    found = {"setup": [], "hold": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            # slack, max or min, the check, a flag, the slack in ns, endpoint, startpoint
            if len(fields) != 7 or fields[1] not in SIDES:
                raise SummaryError(f"{path}:{number}: unread slack row: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise SummaryError(f"{path}:{number}: slack is not a number: {fields[4]}")
            found[SIDES[fields[1]]].append((slack, fields[5], fields[6]))
    if not found["setup"] and not found["hold"]:
        raise SummaryError(f"{path}: no slack rows")
    return found


def worst_path(path):
    """The report block with the smallest slack, cut to its main lines"""
    text = open(path).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    best = None
    for block in blocks:
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match or "Startpoint:" not in block:
            continue
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, block)
    if best is None:
        raise SummaryError(f"{path}: no path with a slack")
    lines = [line.rstrip() for line in best[1].strip().splitlines()]
    return best[0], cut_path(lines)


def cut_path(lines):
    """Header, data path and slack of a path report, without the clock network"""
    start = re.match(r"Startpoint: (\S+)", lines[0])
    start = start.group(1) if start else ""
    header_end = next((i for i, line in enumerate(lines) if line.lstrip().startswith("-----")),
                      None)
    arrival = next((i for i, line in enumerate(lines) if line.endswith("data arrival time")),
                   None)
    if header_end is None or arrival is None:
        return lines[:PATH_LINES]
    launch = next((i for i in range(header_end, arrival)
                   if f" {start}/" in lines[i] or "input external delay" in lines[i]),
                  header_end + 1)
    data = lines[launch:arrival + 1]
    if len(data) > PATH_LINES - 16:
        keep = PATH_LINES - 18
        data = data[:keep // 2] + [f"   ... {len(data) - keep} lines left out ..."] + data[-(keep - keep // 2):]
    skipped = launch - header_end - 1
    clock = [f"   ... {skipped} lines of the launch clock network left out ..."] if skipped > 0 else []
    return lines[:header_end + 1] + clock + data + ["   ..."] + lines[-6:]


def summarize(dirs, partial=False):
    rows = []
    paths = []
    for folder in dirs:
        timing = os.path.join(folder, "timing")
        if not os.path.isdir(timing):
            raise SummaryError(f"{folder}: no timing views")
        name = os.path.basename(os.path.normpath(folder))
        modes = sorted(m for m in os.listdir(timing) if os.path.isdir(os.path.join(timing, m)))
        if not modes:
            raise SummaryError(f"{timing}: no modes")
        for mode in modes:
            for corner in CORNERS:
                view = os.path.join(timing, mode, corner)
                if not os.path.isdir(view):
                    continue
                missing = [f for f in ("sta.tsv", "setup.rpt", "hold.rpt")
                           if not os.path.isfile(os.path.join(view, f))]
                if missing and partial:
                    # A view that the run had not finished is listed as such, never as a pass
                    rows.append([name, mode, corner, None, None, None, None, None, None])
                    print(f"timing summary: {name} {mode} {corner}: not finished, no {missing[0]}",
                          flush=True)
                    continue
                if missing:
                    raise SummaryError(f"{view}: no {missing[0]}")
                slacks = read_slacks(os.path.join(view, "sta.tsv"))
                row = [name, mode, corner]
                for check in ("setup", "hold"):
                    values = [s for s, _, _ in slacks[check]]
                    failing = [s for s in values if s < 0]
                    row += [min(values) * 1000 if values else None, len(failing),
                            sum(failing) if failing else 0.0]
                rows.append(row)
                print(f"timing summary: {name} {mode} {corner}: setup {fmt(row[3])} ps, "
                      f"{row[4]} failing; hold {fmt(row[6])} ps, {row[7]} failing", flush=True)
                # Paths from the first folder only: the power variants share their timing
                if corner in ("SS", "FF") and folder == dirs[0]:
                    for check in ("setup", "hold"):
                        slack, lines = worst_path(os.path.join(view, f"{check}.rpt"))
                        paths.append((name, mode, corner, check, slack, lines))
    return rows, paths


def fmt(value):
    return "none" if value is None else f"{value:.1f}"


def write(out, run, dirs, rows, paths):
    title = f"Sign-off timing of run {run}"
    text = [".. Generated by python3 scripts/timing_summary.py; do not edit.", "", title,
            "=" * len(title), "",
            "Read from the sign-off output folders " + ", ".join(
                f"``{os.path.basename(os.path.normpath(d))}``" for d in dirs) +
            ": the endpoint slacks of each mode and corner, and the worst path of each report "
            f"at SS and FF from ``{os.path.basename(os.path.normpath(dirs[0]))}``. "
            "Slacks are in ps, total negative slack in ns.", "",
            ".. list-table::", "   :header-rows: 1", ""]
    header = ["Run", "Mode", "Corner", "Setup worst", "Setup failing", "Setup TNS",
              "Hold worst", "Hold failing", "Hold TNS"]
    text.append("   * - " + "\n     - ".join(header))
    for row in rows:
        if row[4] is None:
            cells = [f"``{row[0]}``", row[1], row[2]] + ["not finished"] * 6
        else:
            cells = [f"``{row[0]}``", row[1], row[2], fmt(row[3]), f"{row[4]:,}", f"{row[5]:.3f}",
                     fmt(row[6]), f"{row[7]:,}", f"{row[8]:.3f}"]
        text.append("   * - " + "\n     - ".join(cells))
    text.append("")
    for name, mode, corner, check, slack, lines in paths:
        heading = f"{name}, {mode}, {corner}, worst {check} path ({slack * 1000:.1f} ps)"
        text += [heading, "-" * len(heading), "", ".. code-block:: text", ""]
        text += ["   " + line if line else "" for line in lines]
        text.append("")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as handle:
        handle.write("\n".join(text))
    print(f"timing summary: wrote {out}")


SAMPLE_TSV = "\t".join(["slack", "max", "setup", "0", "-0.0200", "a/D", "b/CLK"]) + "\n" + \
    "\t".join(["slack", "min", "hold", "0", "0.0100", "c/D", "d/CLK"]) + "\n"
SAMPLE_RPT = """Startpoint: b
Endpoint: a
Path Type: max

                                       -0.0200   slack (VIOLATED)
"""


def self_test():
    failures = 0

    def expect(label, func, fails):
        nonlocal failures
        try:
            func()
            ok = not fails
            detail = "ran"
        except SummaryError as error:
            ok = fails
            detail = f"failed: {error}"
        print(f"{'PASS' if ok else 'FAIL'}  self-test: {label}: {detail}")
        failures += 0 if ok else 1

    with tempfile.TemporaryDirectory() as root:
        def make(name, tsv=SAMPLE_TSV, reports=True):
            view = os.path.join(root, name, "timing", "func", "SS")
            os.makedirs(view)
            with open(os.path.join(view, "sta.tsv"), "w") as handle:
                handle.write(tsv)
            if reports:
                for check in ("setup", "hold"):
                    with open(os.path.join(view, f"{check}.rpt"), "w") as handle:
                        handle.write(SAMPLE_RPT)
            return os.path.join(root, name)

        good = make("good")
        expect("a sample view", lambda: summarize([good]), False)
        expect("a folder without timing", lambda: summarize([os.path.join(root, "none")]), True)
        bad = make("bad", tsv=SAMPLE_TSV.replace("-0.0200", "x"))
        expect("a slack that is no number", lambda: summarize([bad]), True)
        odd = make("odd", tsv="slack\tmax\n")
        expect("a short slack row", lambda: summarize([odd]), True)
        bare = make("bare", reports=False)
        expect("a view without reports", lambda: summarize([bare]), True)
        rows, _ = summarize([bare], partial=True)
        ok = rows[0][4] is None
        print(f"{'PASS' if ok else 'FAIL'}  self-test: a view without reports, partial: "
              f"listed as not finished")
        failures += 0 if ok else 1
        rows, _ = summarize([good])
        ok = rows[0][3] == -20.0 and rows[0][4] == 1 and rows[0][6] == 10.0 and rows[0][7] == 0
        print(f"{'PASS' if ok else 'FAIL'}  self-test: figures of the sample: {rows[0][3:]}")
        failures += 0 if ok else 1
    print(f"{'all passed' if not failures else f'{failures} failed'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dirs", nargs="*")
    parser.add_argument("--run")
    parser.add_argument("--out")
    parser.add_argument("--partial", action="store_true",
                        help="list views without reports as not finished instead of failing")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not args.dirs or not args.run or not args.out:
        parser.error("give --run, --out and at least one folder")
    try:
        rows, paths = summarize(args.dirs, args.partial)
    except (SummaryError, OSError) as error:
        sys.exit(f"timing summary: {error}")
    write(args.out, args.run, args.dirs, rows, paths)


if __name__ == "__main__":
    main()
