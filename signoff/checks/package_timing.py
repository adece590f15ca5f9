#!/usr/bin/env python3
# ------------------------------------------------------------------
# package_timing.py
# Hand-off package timed alone against sign-off
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LEVELS      = ("tdq_slice", "sumbing_tdq")
TOLERANCE   = 1.0
SCRIPT      = Path(__file__).with_name("package_timing.tcl")
FLAT_LINE   = re.compile(r"flat timing (\w+) (\w+) (setup|hold): worst slack (-?[\d.]+) ps at (.+)$")
OUTSIDE     = re.compile(r"^\s*source\s|/opt/|/work/|\$::env\(FLOW_HOME\)")


class Miss(Exception):
    pass


# ------------------------------------------------------------------
# Reference figures
# ------------------------------------------------------------------

def signoff_config(level, revision, grade):
    name = level + ("_revb" if revision == "rev_b" else "")
    return name + ("" if grade == "1000" else f"_{grade}")


def signoff_figures(root, level, revision, grade, mode, corner):
    report = Path(root) / signoff_config(level, revision, grade) / "report.json"
    try:
        figures = json.loads(report.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Miss(f"cannot read the sign-off figures of {report}: {error}")
    found = {}
    for check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{CORNER_TAGS[corner]}_ns"
        if key not in figures:
            raise Miss(f"{report} has no figure {key}")
        found[check] = figures[key] * 1000.0
    return found, report


def flat_figures(directory, mode, corner):
    log = Path(directory) / f"{mode}.{corner}.log"
    found = {}
    try:
        lines = log.read_text().splitlines()
    except OSError as error:
        raise Miss(f"cannot read the flat timing check's log {log}: {error}")
    for line in lines:
        match = FLAT_LINE.search(line)
        if match and match[1] == mode and match[2] == corner:
            found[match[3]] = float(match[4])
    if set(found) != {"setup", "hold"}:
        raise Miss(f"{log} gives no worst setup and hold slack")
    return found, log


# ------------------------------------------------------------------
# Package contents
# ------------------------------------------------------------------

# Every constraint and grade file must read within the package.
def outside_references(package):
    found = []
    for path in sorted(Path(package).glob("*.sdc")) + sorted(Path(package).glob("grade_*.tcl")):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.lstrip().startswith("#") and OUTSIDE.search(line):
                found.append(f"{path.name}:{number}: {line.strip()}")
    return found


# ------------------------------------------------------------------
# Timer sessions
# ------------------------------------------------------------------

def run_session(timer, package, out_dir, level, grade, mode, corner, timeout):
    name = f"{level}.{grade}.{mode}.{corner}"
    result = out_dir / f"{name}.txt"
    log = out_dir / f"{name}.log"
    environment = dict(os.environ, PACKAGE=str(package), LEVEL=level, GRADE=grade, MODE=mode,
                       CORNER=corner, RESULT=str(result))
    if result.exists():
        result.unlink()
    start = time.time()
    try:
        with open(log, "w") as output:
            ended = subprocess.run(shlex.split(timer) + [str(SCRIPT)], env=environment, stdout=output,
                                   stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return {"error": f"timed out after {timeout} s, see {log}", "seconds": time.time() - start}
    except OSError as error:
        return {"error": f"cannot start the timer: {error}", "seconds": 0.0}
    seconds = time.time() - start
    if not result.exists():
        return {"error": f"the timer ended with {ended} and wrote no result, see {log}", "seconds": seconds}
    parsed = {"seconds": seconds}
    lines = result.read_text().splitlines()
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "error":
            return {"error": f"{fields[1]}, see {log}", "seconds": seconds}
        if fields[0] in ("setup", "hold") and len(fields) == 3:
            parsed[fields[0]] = (float(fields[1]), fields[2])
        elif fields[0] == "unannotated" and len(fields) == 3:
            parsed["unannotated"] = (int(fields[1]), fields[2])
        elif fields != ["end"]:
            return {"error": f"cannot read the line '{line}' of {result}", "seconds": seconds}
    if lines[-1:] != ["end"] or not {"setup", "hold", "unannotated"} <= set(parsed):
        return {"error": f"{result} is incomplete", "seconds": seconds}
    if ended != 0:
        return {"error": f"the timer ended with {ended}, see {log}", "seconds": seconds}
    return parsed


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--revision", required=True, choices=("rev_a", "rev_b"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--flat", action="append", default=[], metavar="GRADE=DIR",
                        help="the flat timing check's output of that grade")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS) + ["flat"])
    parser.add_argument("--grades", nargs="+", default=["1000", "1100"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--flat-corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--timer", default="sta -threads 4 -no_init -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--listed", help="the pending list, whose row package_flat bounds the flat misses it admits")
    options = parser.parse_args()

    package = Path(options.package)
    out_dir = Path(options.out)
    sessions = out_dir / "sessions"
    sessions.mkdir(parents=True, exist_ok=True)
    flat_dirs = dict(entry.split("=", 1) for entry in options.flat)
    misses = []

    if not package.is_dir():
        print(f"PACKAGE TIMING FAIL: no package {package}")
        return 1
    for line in outside_references(package):
        misses.append(f"reads a file outside the package: {line}")

    # The flat runs take longest, so they start first.
    plan = []
    for level in options.levels:
        corners = options.flat_corners if level == "flat" else options.corners
        for grade in options.grades:
            for mode in options.modes:
                for corner in corners:
                    plan.append((level, grade, mode, corner))
    plan.sort(key=lambda entry: entry[0] != "flat")

    start = time.time()
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {entry: pool.submit(run_session, options.timer, package, sessions, *entry, options.timeout)
                   for entry in plan}
        results = {entry: future.result() for entry, future in futures.items()}
    elapsed = time.time() - start

    rows = []

    # Flat figures that the pending list admits, its row package_flat
    # giving the largest difference as 'up to N ps'
    listed, listed_flat = [], 0.0
    if options.listed:
        for line in open(options.listed):
            row = re.match(r"^package_flat\s+.*?up to ([\d.]+) ps", line)
            if row:
                listed_flat = float(row.group(1))
    for entry in sorted(plan, key=lambda entry: (options.levels.index(entry[0]), *entry[1:])):
        level, grade, mode, corner = entry
        result = results[entry]
        label = f"{level} {grade} {mode} {corner}"
        try:
            if level == "flat":
                if grade not in flat_dirs:
                    raise Miss(f"no flat timing check output given for grade {grade}")
                reference, source = flat_figures(flat_dirs[grade], mode, corner)
            else:
                reference, source = signoff_figures(options.signoff, level, options.revision, grade, mode, corner)
        except Miss as miss:
            misses.append(f"{label}: {miss}")
            reference, source = {}, None
        if "error" in result:
            misses.append(f"{label}: {result['error']}")
            continue
        unannotated, first = result["unannotated"]
        if unannotated:
            misses.append(f"{label}: {unannotated} drivers with loads have no parasitics, first {first}")
        for check in ("setup", "hold"):
            slack, endpoint = result[check]
            expected = reference.get(check)
            difference = None if expected is None else slack - expected
            status = "miss" if difference is None or abs(difference) > TOLERANCE else "ok"
            if difference is not None and status == "miss":
                miss = (f"{label} {check}: {slack:.3f} ps, reference {expected:.3f} ps, "
                        f"{difference:+.3f} ps apart, at {endpoint}")
                if level == "flat" and round(abs(difference), 1) <= listed_flat:
                    listed.append(miss)
                    status = "listed"
                else:
                    misses.append(miss)
            rows.append((level, grade, mode, corner, check, expected, slack, difference, status,
                         f"{result['seconds']:.0f}", endpoint))

    heading = ("level", "grade", "mode", "corner", "check", "reference", "package", "difference", "", "s", "package endpoint")
    table = [heading]
    for row in rows:
        level, grade, mode, corner, check, expected, slack, difference, status, seconds, endpoint = row
        table.append((level, grade, mode, corner, check,
                      "-" if expected is None else f"{expected:.3f}", f"{slack:.3f}",
                      "-" if difference is None else f"{difference:+.3f}", status, seconds, endpoint))
    widths = [max(len(row[column]) for row in table) for column in range(len(heading))]
    lines = [f"Package {package} ({options.revision}), slacks in ps. The reference is the sign-off run's figure,",
             "and for the flat run the flat timing check's.",
             ""]
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"{len(plan)} sessions in {elapsed:.0f} s")
    text = "\n".join(lines) + "\n"
    (out_dir / "timing.txt").write_text(text)
    print(text, end="")

    for miss in listed:
        print(f"PACKAGE TIMING LISTED: {options.revision}: {miss} (within the row package_flat of the pending list)")
    for miss in misses:
        print(f"PACKAGE TIMING FAIL: {options.revision}: {miss}")
    if misses:
        print(f"PACKAGE TIMING FAIL: {options.revision}: {len(misses)} misses, table in {out_dir / 'timing.txt'}")
        return 1
    if listed:
        print(f"PACKAGE TIMING LISTED: {options.revision}: {len(rows) - len(listed)} figures within "
              f"{TOLERANCE:g} ps, {len(listed)} flat figures within their pending row, table in {out_dir / 'timing.txt'}")
        return 0
    print(f"PACKAGE TIMING PASS: {options.revision}: {len(rows)} figures within {TOLERANCE:g} ps, "
          f"table in {out_dir / 'timing.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
